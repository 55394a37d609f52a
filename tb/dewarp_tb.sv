// ============================================================================
// dewarp_tb.sv
// Self-checking top-level testbench of the dewarper
// ============================================================================

`timescale 1ns/1ps

module dewarp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int OUTPUT_SIZE  = 1024;
  localparam int WINDOW_LINES = 512;
  localparam int LINE_PIXELS  = 512;
  localparam int FIRST_ROWS   = 8;
  localparam int QUARTER_ROWS = 200;
  localparam int EXTRA_LINES  = 16;
  localparam int MAX_FRAMES   = 64;
  localparam real RESET_NS    = 400.0;
  localparam real PIX_PERIOD  = 13.468;
  localparam real REG_PERIOD  = 20.0;

  // register map
  localparam int ADDRESS_ID          = 'h0000;
  localparam int ADDRESS_CONTROL     = 'h0001;
  localparam int ADDRESS_STATUS      = 'h0002;
  localparam int ADDRESS_BIST_RESULT = 'h0003;
  localparam int ADDRESS_FRAME_COUNT = 'h0004;
  localparam int ADDRESS_LENS        = 'h0008;
  localparam int ADDRESS_BORDER      = 'h000D;
  localparam int ADDRESS_CALIBRATION = 'h1000;

  localparam logic [31:0] ID_VALUE      = 32'h4457_0004;
  localparam logic [31:0] CONTROL_RUN   = 32'h1;
  localparam logic [31:0] CONTROL_BIST  = 32'h2;
  localparam logic [31:0] CONTROL_CACHE = 32'h4;

  localparam int STATUS_OVERRUN     = 0;
  localparam int STATUS_SPAN_ERROR  = 1;
  localparam int STATUS_FRAME_ERROR = 2;
  localparam int STATUS_STEP_ERROR   = 3;
  localparam int STATUS_BIST_IGNORED = 4;
  localparam int STATUS_BIST_DONE    = 8;
  localparam int STATUS_BIST_BUSY    = 9;
  localparam int STATUS_FRAME_BUSY   = 10;
  localparam int STATUS_WINDOW_BUSY  = 11;
  localparam logic [31:0] STATUS_STICKY  = 32'h0000_000F;
  localparam logic [31:0] STATUS_IGNORED = 32'h0000_0010;
  localparam logic [31:0] STATUS_FIELDS  = 32'h0000_0F1F;

  // border colors (the same as in make_bench_cases.py); COLOR_FRAME is
  // COLOR_WINDOWS inverted and COLOR_SPAN is COLOR_FOLD inverted
  localparam logic [31:0] COLOR_WINDOWS = 32'h2B56_9BC9;
  localparam logic [31:0] COLOR_FRAME   = 32'h14A9_6436;
  localparam logic [31:0] COLOR_FOLD    = 32'h3E11_F21F;
  localparam logic [31:0] COLOR_SPAN    = 32'h01EE_0DE0;
  localparam logic [31:0] COLOR_RESETS  = 32'h3FFF_FFFF;

  // lens maps, CU CV K0 K1 K2 (the same terms as in make_bench_cases.py)
  localparam int LENS_REFERENCE    = 0;
  localparam int LENS_TOP          = 1;
  localparam int LENS_FOLD         = 2;
  localparam int LENS_BOTTOM_RIGHT = 3;
  localparam int LENS_TOP_LEFT     = 4;
  localparam int LENS_LIMIT        = 5;
  localparam int LENS_BEYOND       = 6;
  localparam int LENS_VIRUS        = 7;
  localparam int LENS_QUARTER      = 8;
  localparam int LENS_ZOOM         = 9;
  localparam int LENS_OUTSIDE      = 10;
  localparam int LENS_FOLD_BACK    = 11;

  localparam int LENS_TERMS [12][5] = '{
    '{32640, 32640, 1572864, -188744, 15729},
    '{32640, 13304,  524288,       0,     0},
    '{32640, 14840,  524288,       0,     0},
    '{61440, 59392,  524288,       0,     0},
    '{ 4096,  4096,  524288,       0,     0},
    '{32640, 29688,  524288,       0,     0},
    '{32640, 31736,  524288,       0,     0},
    '{32640, 32640, 1638400, -699051, 699050},
    '{65535, 65535, 4194304,       0,     0},
    '{31339, 34551,  566793,  -37629,     0},
    '{65535, 65535,       0,       0,     0},
    '{32640, 32640, 6000000, -8388608,     0}
  };

  // expected row CRC tables
  localparam int TABLE_REFERENCE          = 0;
  localparam int TABLE_TOP                = 1;
  localparam int TABLE_BOTTOM_RIGHT_COLOR = 2;
  localparam int TABLE_TOP_LEFT_COLOR     = 3;
  localparam int TABLE_LIMIT              = 4;
  localparam int TABLE_BEYOND_COLOR       = 5;
  localparam int TABLE_FOLD_COLOR         = 6;
  localparam int TABLE_TOP_GAIN           = 7;
  localparam int TABLE_QUARTER            = 8;
  localparam int TABLE_REFERENCE_COLOR    = 9;
  localparam int TABLE_TOP_LEFT_INVERSE   = 10;
  localparam int TABLE_ZOOM_COLOR         = 11;
  localparam int TABLE_COLOR_ONLY         = 12;
  localparam int TABLE_FOLD_BACK_COLOR    = 13;
  localparam int TABLES                   = 14;

  // The bench runs from the project root.
  localparam string CASES = "tests/cases/";

  localparam string TABLE_FILES [TABLES] = '{
    {CASES, "reference_frame_crc.hex"},
    {CASES, "bench_top_crc.hex"},
    {CASES, "bench_bottom_right_color_crc.hex"},
    {CASES, "bench_top_left_color_crc.hex"},
    {CASES, "bench_limit_crc.hex"},
    {CASES, "bench_beyond_color_crc.hex"},
    {CASES, "bench_fold_color_crc.hex"},
    {CASES, "bench_top_gain_crc.hex"},
    {CASES, "bench_quarter_crc.hex"},
    {CASES, "reference_color_crc.hex"},
    {CASES, "bench_top_left_inverse_crc.hex"},
    {CASES, "zoom_color_crc.hex"},
    "every pixel in the border color, computed by the testbench",
    {CASES, "bench_fold_back_color_crc.hex"}
  };

  localparam string REFERENCE_CALIBRATION = {CASES, "reference_calibration.hex"};
  localparam string BENCH_CALIBRATION     = {CASES, "bench_calibration.hex"};
  localparam string FOLD_CALIBRATION      = {CASES, "fold_calibration.hex"};
  localparam string GAIN_CALIBRATION      = {CASES, "bench_gain_calibration.hex"};
  localparam string LOW_CALIBRATION       = {CASES, "bench_low_calibration.hex"};
  localparam string EDGE_CALIBRATION      = {CASES, "bench_edge_calibration.hex"};
  localparam string VIRUS_CALIBRATION     = {CASES, "virus_calibration.hex"};

  // pixel patterns
  localparam int PATTERN_TEST    = 0;
  localparam int PATTERN_VIRUS   = 1;
  localparam int PATTERN_GARBAGE = 2;

  // output ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // ==========================================================================
  // Ports and design under test
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_pix    = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_pix_n  = 1'b1;
  logic        rst_reg_n  = 1'b1;

  logic        pix_valid = 1'b0;
  logic        pix_sof   = 1'b0;
  logic        pix_eol   = 1'b0;
  logic [29:0] pix_data  = '0;
  logic        pix_ready;

  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic [29:0] out_data;
  logic        out_ready = 1'b0;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [13:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  dewarp dut (
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_data   (pix_data),
    .pix_ready  (pix_ready),
    .out_valid  (out_valid),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Set by the self-test run under +macro_fault, a build that binds a stuck
  // cell into the tile macros' model; the sign-off bench never sets it.
  bit macro_fault_on = 1'b0;

  // ==========================================================================
  // Run selection, errors and watchdog
  // ==========================================================================

  string       test_name   = "";
  real         core_period = 8.333;
  int unsigned seed        = 1;
  int          errors      = 0;
  string       waiting_for = "start";
  real         watchdog_ns = 1.0e6;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 50) begin
      $display("[%0.1f ns] ERROR %s", $realtime, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d errors, %0d frames started, %0d completed, %0d rows compared, %0d register accesses",
                   errors, frames_started, frames_completed, rows_compared, register_accesses));
    note($sformatf("bist_start writes: %0d started the self-test, %0d set bist_ignored, %0d not shown by a read",
                   bist_starts_seen, bist_refusals_seen, bist_outcomes_open));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic real watchdog_limit(input string name);
    case (name)
      "frame":              return 45.0e6;
      "virus":              return 6.0e6;
      "bist":               return 4.0e6;
      "registers":          return 4.0e6;
      "windows":            return 40.0e6;
      "resets":             return 10.0e6;
      "stream":             return 6.0e6;
      "span":               return 16.0e6;
      "fold":               return 4.0e6;
      "ignored":            return 8.0e6;
      "assertion":          return 6.0e6;
      "bist_status":        return 1.5e6;
      "zoom":               return 4.0e6;
      "acknowledge":        return 1.0e6;
      "unseen_acknowledge": return 1.0e6;
      "late_window":        return 40.0e6;
      "bist_lines":         return 3.0e6;
      default:              return 1.0e5;
    endcase
  endfunction

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns while waiting for %s", watchdog_ns, waiting_for));
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle = 0;

  initial begin : core_clock
    real high;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  // The three clocks start at unrelated phases.
  initial begin : pix_clock
    #2.917;
    forever begin
      clk_pix = 1'b1;
      #(PIX_PERIOD / 2.0) clk_pix = 1'b0;
      #(PIX_PERIOD / 2.0);
    end
  end

  initial begin : reg_clock
    #6.251;
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0) clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // The master's own flop on reg_ack, which samples it at the rising edge of
  // clk_reg as the port timing of the integration notes allows; the runs that
  // cross a core reset act on this copy at the falling edge.
  logic    master_ack    = 1'b0;
  realtime reg_edge_time = 0.0;
  realtime ack_rise_time = 0.0;

  always @(posedge clk_reg) begin
    master_ack <= reg_ack;
    reg_edge_time = $realtime;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  // ==========================================================================
  // Expected data
  // ==========================================================================

  logic [31:0] crc_expected [TABLES * OUTPUT_SIZE];
  logic [31:0] calibration  [4096];
  logic [31:0] crc_table    [256];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_table(input int table_index);
    if (!file_exists(TABLE_FILES[table_index])) begin
      fail($sformatf("expected data %s is missing", TABLE_FILES[table_index]));
      finish_run();
    end
    $readmemh(TABLE_FILES[table_index], crc_expected, table_index * OUTPUT_SIZE,
              table_index * OUTPUT_SIZE + OUTPUT_SIZE - 1);
  endtask

  task automatic load_calibration_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("calibration %s is missing", path));
      finish_run();
    end
    $readmemh(path, calibration);
  endtask

  initial begin : crc_table_setup
    for (int index = 0; index < 256; index++) begin
      logic [31:0] value;
      value = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      crc_table[index] = value;
    end
  end

  // zlib CRC-32 of a pixel as four bytes, low byte first
  function automatic logic [31:0] crc_pixel(input logic [31:0] crc, input logic [29:0] pixel);
    logic [31:0] word;
    word = {2'b00, pixel};
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      crc = crc_table[(crc ^ (word >> (8 * byte_index))) & 32'hFF] ^ (crc >> 8);
    end
    return crc;
  endfunction

  // row CRCs of a frame in one color
  task automatic color_table(input int table_index, input logic [29:0] color);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int x = 0; x < OUTPUT_SIZE; x++) begin
      crc = crc_pixel(crc, color);
    end
    for (int y = 0; y < OUTPUT_SIZE; y++) begin
      crc_expected[table_index * OUTPUT_SIZE + y] = ~crc;
    end
  endtask

  // ==========================================================================
  // Sensor images
  // ==========================================================================

  function automatic logic [29:0] test_pixel(input int x, input int y);
    logic [9:0] red;
    logic [9:0] green;
    logic [9:0] blue;
    red   = 10'((2 * x + y) % 1024);
    green = 10'((x + 3 * y) % 1024);
    blue  = 10'(((x * y) >> 4) % 1024);
    return {red, green, blue};
  endfunction

  // Every pixel is the opposite of its four neighbours in every bit.
  function automatic logic [29:0] virus_pixel(input int x, input int y);
    return ((x + y) % 2 == 0) ? 30'h3FFF_FFFF : 30'h0;
  endfunction

  function automatic logic [29:0] source_pixel(input int pattern, input int x, input int y);
    case (pattern)
      PATTERN_VIRUS:   return virus_pixel(x, y);
      PATTERN_GARBAGE: return 30'($urandom);
      default:              return test_pixel(x, y);
    endcase
  endfunction

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  typedef struct {
    int first_line;
    int lines;
    bit sof;
  } feed_request_t;

  feed_request_t feed_queue [$];
  bit     feed_busy          = 1'b0;
  bit     feed_abort         = 1'b0;
  bit     feed_overrun       = 1'b0;
  int     feed_pattern       = PATTERN_TEST;
  int     feed_gap_percent   = 0;
  int     feed_delay_max     = 0;
  int     feed_extra_line    = -1;
  int     lines_accepted     = 0;
  int     overrun_lines      = 0;
  int     windows_started    = 0;
  longint window_start_cycle = -1;
  event   line_finished;

  function automatic bit feed_idle();
    return !feed_busy && feed_queue.size() == 0;
  endfunction

  task automatic queue_lines(input int first_line, input int lines, input bit sof);
    feed_request_t request;
    request.first_line = first_line;
    request.lines = lines;
    request.sof = sof;
    feed_queue.push_back(request);
  endtask

  task automatic queue_window(input int lines);
    queue_lines(0, lines, 1'b1);
  endtask

  task automatic stop_feed();
    feed_queue.delete();
    if (feed_busy) begin
      feed_abort = 1'b1;
      while (feed_busy) @(negedge clk_pix);
    end
  endtask

  // Drives one line from the negedge on which it is called; returns after the
  // posedge that transfers its last pixel, or at an abort.
  task automatic drive_line(input int line, input bit sof, input int pattern, input int extra, output bit aborted);
    int total;
    total = LINE_PIXELS + extra;
    aborted = 1'b0;
    for (int x = 0; x < total; x++) begin
      if (x > 0) begin
        @(negedge clk_pix);
        while (feed_gap_percent > 0 && $urandom_range(99) < feed_gap_percent && !feed_abort) begin
          pix_valid = 1'b0;
          @(negedge clk_pix);
        end
      end
      if (feed_abort) begin
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
        aborted = 1'b1;
        return;
      end
      pix_valid = 1'b1;
      pix_sof = sof && x == 0;
      pix_eol = x == total - 1;
      pix_data = (x < LINE_PIXELS) ? source_pixel(pattern, x, line) : source_pixel(PATTERN_GARBAGE, x, line);
    end
    @(posedge clk_pix);
    -> line_finished;
  endtask

  initial begin : pixel_feeder
    feed_request_t current;
    int  line_offset;
    bit  aborted;
    bit  have_window;
    have_window = 1'b0;
    line_offset = 0;
    forever begin
      @(negedge clk_pix);
      pix_valid = 1'b0;
      pix_sof = 1'b0;
      pix_eol = 1'b0;
      if (feed_abort) begin
        have_window = 1'b0;
        feed_busy = 1'b0;
        feed_abort = 1'b0;
      end
      if (feed_overrun && !pix_ready && rst_pix_n && rst_core_n) begin
        drive_line(0, 1'b0, PATTERN_GARBAGE, 0, aborted);
        feed_overrun = 1'b0;
        overrun_lines++;
        continue;
      end
      if (!have_window && feed_queue.size() > 0) begin
        current = feed_queue.pop_front();
        line_offset = 0;
        have_window = 1'b1;
        feed_busy = 1'b1;
      end
      if (have_window && pix_ready) begin
        if (feed_delay_max > 0) begin
          repeat ($urandom_range(feed_delay_max)) @(negedge clk_pix);
          if (!pix_ready || feed_abort) begin
            continue;
          end
        end
        if (current.sof && line_offset == 0) begin
          windows_started++;
          if (window_start_cycle < 0) begin
            window_start_cycle = core_cycle;
          end
        end
        lines_accepted++;
        drive_line(current.first_line + line_offset, current.sof && line_offset == 0, feed_pattern,
                   (current.first_line + line_offset == feed_extra_line) ? 3 : 0, aborted);
        if (aborted) begin
          have_window = 1'b0;
          feed_busy = 1'b0;
          feed_abort = 1'b0;
          continue;
        end
        line_offset++;
        if (line_offset == current.lines) begin
          have_window = 1'b0;
          feed_busy = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int          ready_mode    = READY_HIGH;
  int          ready_percent = 100;
  int          expect_table  [MAX_FRAMES];
  int          expect_rows   [MAX_FRAMES];
  int          frame_rows    [MAX_FRAMES];
  int          frame_errors  [MAX_FRAMES];
  bit          in_frame         = 1'b0;
  int          frames_started   = 0;
  int          frames_completed = 0;
  int          rows_compared    = 0;
  longint      out_transfers    = 0;
  longint      last_pixel_cycle = 0;
  int          column           = 0;
  int          row              = 0;
  logic [31:0] row_crc          = 32'hFFFF_FFFF;
  bit          stalled          = 1'b0;
  logic [31:0] stalled_word     = '0;
  bit          monitor_armed    = 1'b0;
  bit          core_reset_seen  = 1'b0;
  event        row_done;

  initial begin
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      expect_table[frame] = -1;
      expect_rows[frame]  = 0;
      frame_rows[frame]   = 0;
      frame_errors[frame] = 0;
    end
  end

  task automatic expect_frame(input int frame, input int table_index, input int rows);
    expect_table[frame] = table_index;
    expect_rows[frame]  = rows;
  endtask

  function automatic void end_row();
    int frame;
    logic [31:0] crc;
    frame = frames_started - 1;
    crc = ~row_crc;
    if (frame < MAX_FRAMES && expect_table[frame] >= 0 && row < expect_rows[frame]) begin
      rows_compared++;
      if (crc !== crc_expected[expect_table[frame] * OUTPUT_SIZE + row]) begin
        frame_errors[frame]++;
        fail($sformatf("frame %0d row %0d CRC %08x, expected %08x (%s)", frame, row, crc,
                       crc_expected[expect_table[frame] * OUTPUT_SIZE + row], TABLE_FILES[expect_table[frame]]));
      end
    end
    row_crc = 32'hFFFF_FFFF;
    if (frame < MAX_FRAMES) begin
      frame_rows[frame] = row + 1;
    end
  endfunction

  task automatic take_pixel();
    out_transfers++;
    if (!in_frame) begin
      if (!out_sof) begin
        fail($sformatf("pixel without out_sof at the start of a frame (%0d pixels after the last frame)",
                       out_transfers));
        return;
      end
      in_frame = 1'b1;
      frames_started++;
      column = 0;
      row = 0;
      row_crc = 32'hFFFF_FFFF;
    end else if (out_sof) begin
      fail($sformatf("out_sof at x %0d y %0d inside frame %0d", column, row, frames_started - 1));
      frames_started++;
      column = 0;
      row = 0;
      row_crc = 32'hFFFF_FFFF;
    end
    if (out_eol != (column == OUTPUT_SIZE - 1)) begin
      fail($sformatf("out_eol %0b at x %0d y %0d of frame %0d", out_eol, column, row, frames_started - 1));
    end
    row_crc = crc_pixel(row_crc, out_data);
    if (column == OUTPUT_SIZE - 1) begin
      end_row();
      -> row_done;
      column = 0;
      row++;
      if (row == OUTPUT_SIZE) begin
        in_frame = 1'b0;
        frames_completed++;
        last_pixel_cycle = core_cycle;
        if (frames_started - 1 < MAX_FRAMES && expect_table[frames_started - 1] >= 0) begin
          note($sformatf("frame %0d complete, %0d rows compared, %0d wrong", frames_started - 1,
                         expect_rows[frames_started - 1], frame_errors[frames_started - 1]));
        end
      end
    end else begin
      column++;
    end
  endtask

  // Outputs are read and out_ready is driven on the falling edge, so the
  // transfer decision holds for the next rising edge.
  initial begin : output_monitor
    bit ready;
    forever begin
      @(negedge clk_core);
      core_cycle++;
      if (!rst_core_n) begin
        if (core_reset_seen && out_valid) begin
          fail("out_valid high while the core domain is in reset");
        end
        core_reset_seen = 1'b1;
        in_frame = 1'b0;
        stalled = 1'b0;
      end else begin
        core_reset_seen = 1'b0;
      end
      case (ready_mode)
        READY_RANDOM: ready = $urandom_range(99) < ready_percent;
        READY_LOW:    ready = 1'b0;
        default:      ready = 1'b1;
      endcase
      out_ready = ready;
      if (monitor_armed && rst_core_n) begin
        if (stalled) begin
          if (!out_valid) begin
            fail("out_valid fell while out_ready was low");
          end else if ({out_sof, out_eol, out_data} != stalled_word) begin
            fail("output changed while out_ready was low");
          end
        end
        if (out_valid && ready) begin
          take_pixel();
        end
        stalled = out_valid && !ready;
        stalled_word = {out_sof, out_eol, out_data};
      end
    end
  end

  // ==========================================================================
  // Port levels in reset
  // ==========================================================================

  // Checked from the second falling edge in reset on, which gives the
  // asynchronous assertion one cycle to reach the port flop.
  initial begin : pix_ready_in_reset
    forever begin
      @(negedge rst_pix_n or negedge rst_core_n);
      @(negedge clk_pix);
      while (!rst_pix_n || !rst_core_n) begin
        @(negedge clk_pix);
        if ((!rst_pix_n || !rst_core_n) && pix_ready) begin
          fail("pix_ready high while the pixel or core domain is in reset");
        end
      end
    end
  end

  initial begin : reg_ack_in_reset
    forever begin
      @(negedge rst_reg_n or negedge rst_core_n);
      @(negedge clk_reg);
      while (!rst_reg_n || !rst_core_n) begin
        @(negedge clk_reg);
        if ((!rst_reg_n || !rst_core_n) && reg_ack) begin
          fail("reg_ack high while the register or core domain is in reset");
        end
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  int  register_accesses = 0;
  bit  access_done       = 1'b0;
  real port_free_time    = -1.0;

  // Four-phase access from the falling edge of clk_reg. A register reset
  // abandons it, as the master would; a core reset only delays it.
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    access_done = 1'b0;
    read_data = '0;

    // back to back with the access that ended on this edge
    if ($realtime != port_free_time) begin
      @(negedge clk_reg);
    end
    reg_addr = 14'(address);
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && rst_reg_n && waited < 2000);
    if (!rst_reg_n) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      reg_req = 1'b0;
      fail($sformatf("no reg_ack for %s of address %04x", write ? "write" : "read", address));
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack && rst_reg_n && waited < 2000);
    if (reg_ack) begin
      fail($sformatf("reg_ack stuck high after address %04x", address));
      return;
    end
    register_accesses++;
    access_done = 1'b1;
    port_free_time = $realtime;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic check_register(input int address, input logic [31:0] expected, input logic [31:0] mask,
                                input string label);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: address %04x reads %08x, expected %08x under mask %08x", label, address, value,
                     expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDRESS_STATUS, status);
  endtask

  task automatic poll_status(input int bit_index, input bit value, input int limit, input string label);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_status(status);
      if (status[bit_index] == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d did not become %0b (last %08x)", label, bit_index, value, status));
  endtask

  // ==========================================================================
  // bist_start outcome
  // ==========================================================================

  // Every CONTROL write with bist_start set either starts the self-test or
  // sets bist_ignored, never both and never neither. The monitor sees the
  // register port only: it follows the flag through the writes that can
  // change it and judges each such write at the next STATUS read. bist_busy
  // rises only through a start, so a rise since the last STATUS read is one.
  bit      ignored_known      = 1'b0;
  bit      ignored_expected   = 1'b0;
  bit      busy_last          = 1'b1;
  bit      start_pending      = 1'b0;
  bit      pending_known      = 1'b0;
  bit      pending_ignored    = 1'b0;
  bit      pending_busy       = 1'b1;
  realtime pending_ns         = 0.0;
  int      bist_starts_seen   = 0;
  int      bist_refusals_seen = 0;
  int      bist_outcomes_open = 0;

  task automatic judge_bist_start(input logic [31:0] status);
    bit started;
    bit ignored;
    started = !pending_busy && status[STATUS_BIST_BUSY] === 1'b1;
    ignored = status[STATUS_BIST_IGNORED] === 1'b1;
    if (pending_known && !pending_ignored) begin
      if (started && ignored) begin
        fail($sformatf("bist_start both started the self-test and set bist_ignored: STATUS %08x", status));
      end else if (!started && !ignored && !pending_busy && $realtime - pending_ns < 100000.0) begin
        fail($sformatf("bist_start neither started the self-test nor set bist_ignored: STATUS %08x", status));
      end else if (!started && !ignored) begin
        bist_outcomes_open++;
      end
    end else if (!pending_known) begin
      bist_outcomes_open++;
    end
    if (started) begin
      bist_starts_seen++;
    end else if (ignored) begin
      bist_refusals_seen++;
    end
    start_pending = 1'b0;
  endtask

  task automatic follow_access(input logic [13:0] address, input bit write, input logic [31:0] write_data,
                               input logic [31:0] read_data);
    if (write && address == 14'(ADDRESS_CONTROL) && write_data[1]) begin
      if (start_pending) begin
        bist_outcomes_open++;
      end
      start_pending   = 1'b1;
      pending_known   = ignored_known;
      pending_ignored = ignored_expected;
      pending_busy    = busy_last;
      pending_ns      = $realtime;
    end else if (write && address == 14'(ADDRESS_STATUS) && write_data[STATUS_BIST_IGNORED]) begin
      if (start_pending) begin
        bist_outcomes_open++;
        start_pending = 1'b0;
      end
      ignored_known    = 1'b1;
      ignored_expected = 1'b0;
    end else if (!write && address == 14'(ADDRESS_STATUS)) begin
      if (start_pending) begin
        judge_bist_start(read_data);
      end else if (ignored_known && read_data[STATUS_BIST_IGNORED] !== ignored_expected) begin
        fail($sformatf("bist_ignored reads %0b, expected %0b from the writes since it was last known: STATUS %08x",
                       read_data[STATUS_BIST_IGNORED], ignored_expected, read_data));
      end
      ignored_known    = 1'b1;
      ignored_expected = read_data[STATUS_BIST_IGNORED] === 1'b1;
      busy_last        = read_data[STATUS_BIST_BUSY] === 1'b1;
    end
  endtask

  // Sampled 1 ns after the rising edge of clk_reg, where reg_ack and
  // reg_rdata have settled and the master holds its request.
  bit port_acknowledged = 1'b0;

  initial begin : bist_start_monitor
    forever begin
      @(posedge clk_reg);
      #1;
      if (reg_req && reg_ack && !port_acknowledged && rst_reg_n && rst_core_n) begin
        follow_access(reg_addr, reg_we, reg_wdata, reg_rdata);
      end
      port_acknowledged = reg_ack;
    end
  end

  // A core reset clears the flag and stops the self-test. A write abandoned
  // by a register reset may have been performed or not.
  initial begin : bist_start_monitor_resets
    forever begin
      @(negedge rst_core_n or negedge rst_reg_n);
      if (!rst_core_n) begin
        ignored_known    = 1'b1;
        ignored_expected = 1'b0;
        busy_last        = 1'b0;
        start_pending    = 1'b0;
      end else if (reg_req && reg_we && !port_acknowledged) begin
        ignored_known = 1'b0;
        busy_last     = 1'b1;
        start_pending = 1'b0;
      end
    end
  end

  function automatic logic [31:0] lens_register(input int lens, input int term);
    return (term < 2) ? (32'(LENS_TERMS[lens][term]) & 32'h0000_FFFF) : (32'(LENS_TERMS[lens][term]) & 32'h00FF_FFFF);
  endfunction

  task automatic set_lens(input int lens);
    for (int term = 0; term < 5; term++) begin
      reg_write(ADDRESS_LENS + term, lens_register(lens, term));
    end
  endtask

  task automatic check_lens(input int lens, input string label);
    for (int term = 0; term < 5; term++) begin
      check_register(ADDRESS_LENS + term, lens_register(lens, term), 32'hFFFF_FFFF, label);
    end
  endtask

  task automatic load_calibration(input int first_row, input int last_row);
    waiting_for = "calibration load";
    for (int index = 64 * first_row; index < 64 * (last_row + 1); index++) begin
      reg_write(ADDRESS_CALIBRATION + index, calibration[index]);
    end
  endtask

  task automatic check_calibration(input int index, input string label);
    check_register(ADDRESS_CALIBRATION + index, calibration[index], 32'hFFFF_FFFF, label);
  endtask

  // Registers after a core reset: everything at its reset value, and the
  // calibration memory untouched.
  task automatic check_reset_values(input string label, input int first_index);
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, label);
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, label);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, label);
    check_register(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, label);
    check_lens(LENS_REFERENCE, label);
    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, label);
    if (first_index >= 0) begin
      check_calibration(first_index, label);
      check_calibration(first_index + 2, label);
      check_calibration(first_index + 67, label);
    end
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic pulse_resets(input bit core, input bit pixel, input bit register, input real length);
    if (core || pixel) begin
      feed_abort = feed_busy;
    end
    if (core) rst_core_n = 1'b0;
    if (pixel) rst_pix_n = 1'b0;
    if (register) rst_reg_n = 1'b0;
    #(length);
    if (core) rst_core_n = 1'b1;
    if (pixel) rst_pix_n = 1'b1;
    if (register) rst_reg_n = 1'b1;
  endtask

  task automatic wait_rows(input int frame, input int rows, input string label);
    waiting_for = $sformatf("%s: frame %0d row %0d (frames started %0d, rows of the current frame %0d)",
                            label, frame, rows, frames_started, row);
    while (frame_rows[frame] < rows) begin
      @(row_done);
      if (frames_started > frame + 1 && frame_rows[frame] < rows) begin
        fail($sformatf("%s: frame %0d ended after %0d rows", label, frame, frame_rows[frame]));
        return;
      end
    end
  endtask

  task automatic wait_line(input string label, input bit required = 1'b1);
    bit seen;
    waiting_for = label;
    seen = 1'b0;
    fork
      begin
        @(line_finished);
        seen = 1'b1;
      end
      begin
        #50000;
      end
    join_any
    disable fork;
    if (!seen && required) begin
      fail($sformatf("%s: no line accepted in 50 us", label));
    end
  endtask

  task automatic wait_feed_idle(input string label);
    waiting_for = label;
    while (!feed_idle()) @(negedge clk_pix);
  endtask

  // A new window after a core reset: one stray line of the old window first,
  // which the block must drop, then a window from pix_sof. Calibration rows 0
  // to last_row load while that window streams, none with a last_row of -1.
  task automatic restart_window(input int lens, input logic [31:0] control, input int table_index,
                                input int rows, input int last_row, input string label);
    int frame;
    set_lens(lens);
    reg_write(ADDRESS_CONTROL, control);
    queue_lines(100, 1, 1'b0);
    wait_feed_idle($sformatf("%s: stray line", label));
    frame = frames_started;
    expect_frame(frame, table_index, rows);
    queue_window(WINDOW_LINES);
    if (last_row >= 0) begin
      load_calibration(0, last_row);
    end
    wait_rows(frame, rows, label);
  endtask

  task automatic power_up();
    waiting_for = "power-up reset";
    #2;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    monitor_armed = 1'b1;
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "access in the first cycle after power-up");
  endtask

  // ==========================================================================
  // Run: reference frame and throughput figure
  // ==========================================================================

  task automatic run_frame();
    logic [31:0] status;
    load_table(TABLE_REFERENCE);
    load_table(TABLE_REFERENCE_COLOR);
    load_calibration_file(REFERENCE_CALIBRATION);
    power_up();
    check_lens(LENS_REFERENCE, "lens reset values");
    load_calibration(0, 63);
    check_calibration(0, "calibration read back");
    check_calibration(2, "calibration read back");
    check_calibration(2080, "calibration read back");
    check_calibration(4095, "calibration read back");

    // Lines 512 and up of the test image differ in red and green from every
    // window line at every pixel, so a line taken into a window shows.
    expect_frame(0, TABLE_REFERENCE, OUTPUT_SIZE);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    queue_lines(WINDOW_LINES, EXTRA_LINES, 1'b0);

    // run cleared once the window and the lines after it are in: the frame finishes, no other starts
    wait_feed_idle("reference window and the lines after line 511");
    note($sformatf("%0d lines after line 511 sent by frame 0 row %0d", EXTRA_LINES, frame_rows[0]));
    reg_write(ADDRESS_CONTROL, 32'h0);

    // A border color written during the frame may reach the rows not yet
    // output, so they are not compared. The next window must take it whole.
    wait_rows(0, OUTPUT_SIZE - 1, "reference frame before the border color write");
    expect_rows[0] = frame_rows[0];
    reg_write(ADDRESS_BORDER, COLOR_FRAME);
    note($sformatf("border color written in frame 0 row %0d, %0d windows started", frame_rows[0], windows_started));
    wait_rows(0, OUTPUT_SIZE, "reference frame");
    $display("FIGURE frame_cycles %0d", last_pixel_cycle - window_start_cycle);
    check_register(ADDRESS_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "frame count");
    #20000;
    read_status(status);
    note($sformatf("STATUS 20 us after the frame %08x", status));
    if ((status & (STATUS_STICKY | STATUS_IGNORED | (32'h3 << STATUS_FRAME_BUSY))) != 0) begin
      fail($sformatf("error flags, bist_ignored, frame_busy or window_busy after the reference frame: STATUS %08x",
                     status));
    end
    if (frames_started != 1 || out_transfers != longint'(OUTPUT_SIZE) * OUTPUT_SIZE) begin
      fail($sformatf("output after the last frame with run clear: %0d frames, %0d pixels", frames_started,
                     out_transfers));
    end

    // No window is left open by the lines after line 511, so the self-test
    // starts. More such lines arrive during it and must change no result.
    waiting_for = "self-test after the lines beyond the window";
    reg_write(ADDRESS_CONTROL, CONTROL_BIST);
    poll_status(STATUS_BIST_BUSY, 1'b1, 20, "bist_start with run clear after the lines beyond the window");
    queue_lines(WINDOW_LINES + EXTRA_LINES, EXTRA_LINES, 1'b0);
    poll_status(STATUS_BIST_DONE, 1'b1, 2000, "self-test after the lines beyond the window");
    wait_feed_idle("lines after line 511 during the self-test");
    check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test with lines beyond the window");
    check_register(ADDRESS_BORDER, COLOR_FRAME, 32'hFFFF_FFFF, "BORDER_COLOR kept by the self-test");

    // Still more with run set and the block waiting for a window, then the
    // next window, which must be sampled from its own line 0 and show the
    // surround in the border color.
    expect_frame(1, TABLE_REFERENCE_COLOR, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_lines(WINDOW_LINES + 2 * EXTRA_LINES, EXTRA_LINES, 1'b0);
    queue_window(WINDOW_LINES);
    load_calibration(0, 63);
    wait_rows(1, FIRST_ROWS, "window after the lines beyond line 511");
    check_register(ADDRESS_STATUS, 32'h1 << STATUS_WINDOW_BUSY, STATUS_STICKY | STATUS_IGNORED | (32'h1 << STATUS_WINDOW_BUSY),
                   "STATUS over the window after the lines beyond line 511");
    check_register(ADDRESS_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "frame count during the next frame");
  endtask

  // ==========================================================================
  // Run: power workload
  // ==========================================================================

  task automatic run_virus();
    logic [31:0] status;
    longint      transfers;
    int          lines;
    load_calibration_file(VIRUS_CALIBRATION);
    power_up();
    load_calibration(0, 15);
    set_lens(LENS_VIRUS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN | CONTROL_CACHE);
    feed_pattern = PATTERN_VIRUS;
    queue_window(WINDOW_LINES);
    wait_rows(0, 2, "virus start");

    transfers = out_transfers;
    lines = lines_accepted;
    $display("FIGURE virus_start_ns %0d", longint'($realtime));
    waiting_for = "virus window";
    #50000;
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    note($sformatf("virus window: %0d output pixels, %0d sensor lines", out_transfers - transfers,
                   lines_accepted - lines));
    if (out_transfers - transfers < 1000) begin
      fail($sformatf("output stream stalled in the power window: %0d pixels", out_transfers - transfers));
    end
    if (lines_accepted == lines) begin
      fail("no sensor line accepted in the power window");
    end
    read_status(status);
    if ((status & STATUS_STICKY) != 0) begin
      fail($sformatf("error flags in the power workload: STATUS %08x", status));
    end
  endtask

  // ==========================================================================
  // Run: memory self-test
  // ==========================================================================

  task automatic run_bist();
    localparam int BIST_OPERATIONS = 10 * (512 + 512 + 512 + 256);
    logic [31:0] status;
    bit          busy_seen;
    realtime     bist_start_ns;
    realtime     bist_ns;
    load_table(TABLE_TOP);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, "STATUS before the self-test");

    waiting_for = "self-test";
    reg_write(ADDRESS_CONTROL, CONTROL_BIST);
    bist_start_ns = $realtime;
    busy_seen = 1'b0;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      read_status(status);
      busy_seen |= status[STATUS_BIST_BUSY];
      if (attempt == 2) begin
        check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "register read during the self-test");
      end
      if (status[STATUS_BIST_DONE]) begin
        break;
      end
    end
    if (!status[STATUS_BIST_DONE]) begin
      fail("self-test never done");
    end
    if (!busy_seen) begin
      fail("bist_busy never seen during the self-test");
    end
    note($sformatf("self-test done, STATUS %08x", status));

    // March C- is ten operations a word, one a cycle, over 17,920 words in all
    bist_ns = $realtime - bist_start_ns;
    if (bist_ns < BIST_OPERATIONS * core_period || bist_ns > BIST_OPERATIONS * core_period + 20000.0) begin
      fail($sformatf("self-test took %0.0f ns, expected %0d operations of one core cycle each", bist_ns,
                     BIST_OPERATIONS));
    end

    // the last March element leaves zero in every word
    check_register(ADDRESS_CALIBRATION + 4095, 32'h0, 32'hFFFF_FFFF, "calibration zero after the self-test");
    check_register(ADDRESS_CALIBRATION + 2049, 32'h0, 32'hFFFF_FFFF, "calibration zero after the self-test");
    check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test result");
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "bist_start reads zero");
    check_register(ADDRESS_STATUS, 32'h100, STATUS_FIELDS, "STATUS after the self-test");

    // stuck-at cell in each tile macro, so macros 12 to 15 fail
    if ($test$plusargs("macro_fault")) begin
      waiting_for = "self-test with faulty tile macros";
      macro_fault_on = 1'b1;
      reg_write(ADDRESS_CONTROL, CONTROL_BIST);
      poll_status(STATUS_BIST_BUSY, 1'b1, 20, "bist_start with faulty tile macros");
      poll_status(STATUS_BIST_BUSY, 1'b0, 2000, "self-test with faulty tile macros");
      check_register(ADDRESS_STATUS, 32'h100, 32'h0000_0300, "STATUS after the self-test with faulty tile macros");
      check_register(ADDRESS_BIST_RESULT, 32'hF000_0FFF, 32'hFFFF_FFFF, "self-test result with faulty tile macros");
      macro_fault_on = 1'b0;
      note("self-test with faulty tile macros: macros 12 to 15 failed, the others passed");
    end

    load_calibration(0, 7);
    for (int index = 0; index < 512; index += 37) begin
      check_calibration(index, "calibration after the self-test");
    end
    check_calibration(4, "calibration after the self-test");
    check_calibration(6, "calibration after the self-test");

    set_lens(LENS_TOP);
    expect_frame(0, TABLE_TOP, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    wait_rows(0, 2, "frame after the self-test");

    // bist_start with run set is ignored and sets bist_ignored
    reg_write(ADDRESS_CONTROL, CONTROL_RUN | CONTROL_BIST);
    for (int attempt = 0; attempt < 8; attempt++) begin
      check_register(ADDRESS_STATUS, STATUS_IGNORED | (32'h1 << STATUS_FRAME_BUSY), 32'h0000_0610,
                     "bist_start ignored while run is set");
    end
    check_register(ADDRESS_CONTROL, CONTROL_RUN, 32'hFFFF_FFFF, "CONTROL after an ignored bist_start");
    wait_rows(0, FIRST_ROWS, "frame after the self-test");
  endtask

  // ==========================================================================
  // Run: register map
  // ==========================================================================

  task automatic run_registers();
    int          unmapped [11] = '{'h0005, 'h0006, 'h0007, 'h000E, 'h000F, 'h0010, 'h001D, 'h0800, 'h0FFF, 'h2000,
                                   'h3FFF};
    logic [31:0] border_patterns [7] = '{32'h3FF0_0000, 32'h000F_FC00, 32'h0000_03FF, 32'h2AAA_AAAA, 32'h1555_5555,
                                         32'hFFFF_FFFF, 32'hC000_0000};
    logic [31:0] previous;
    logic [31:0] busy;
    int          index;
    load_calibration_file(BENCH_CALIBRATION);
    power_up();

    // reset values
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reset value");
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    check_register(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT reset value");
    check_lens(LENS_REFERENCE, "lens reset values");
    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR reset value");

    // unmapped addresses
    foreach (unmapped[item]) begin
      check_register(unmapped[item], 32'h0, 32'hFFFF_FFFF, "unmapped read");
      reg_write(unmapped[item], 32'hFFFF_FFFF);
    end
    foreach (unmapped[item]) begin
      check_register(unmapped[item], 32'h0, 32'hFFFF_FFFF, "unmapped read after a write");
    end
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unmapped writes");
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after unmapped writes");
    check_lens(LENS_REFERENCE, "lens after unmapped writes");
    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR after unmapped writes");

    // read-only registers and field widths
    reg_write(ADDRESS_ID, 32'h0);
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID is read-only");
    reg_read(ADDRESS_BIST_RESULT, previous);
    reg_write(ADDRESS_BIST_RESULT, ~previous);
    check_register(ADDRESS_BIST_RESULT, previous, 32'hFFFF_FFFF, "BIST_RESULT is read-only");
    reg_write(ADDRESS_FRAME_COUNT, 32'h5);
    check_register(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT is read-only");
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFF8);
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL unlisted bits");
    reg_write(ADDRESS_CONTROL, CONTROL_CACHE);
    check_register(ADDRESS_CONTROL, CONTROL_CACHE, 32'hFFFF_FFFF, "CONTROL cache_off");
    reg_write(ADDRESS_CONTROL, 32'h0);
    reg_write(ADDRESS_LENS + 0, 32'hFFFF_A5A5);
    reg_write(ADDRESS_LENS + 1, 32'h1234_5678);
    reg_write(ADDRESS_LENS + 2, 32'hFF80_0001);
    reg_write(ADDRESS_LENS + 3, 32'h0012_3456);
    reg_write(ADDRESS_LENS + 4, 32'hAAAA_AAAA);
    check_register(ADDRESS_LENS + 0, 32'h0000_A5A5, 32'hFFFF_FFFF, "LENS_CU width");
    check_register(ADDRESS_LENS + 1, 32'h0000_5678, 32'hFFFF_FFFF, "LENS_CV width");
    check_register(ADDRESS_LENS + 2, 32'h0080_0001, 32'hFFFF_FFFF, "LENS_K0 width");
    check_register(ADDRESS_LENS + 3, 32'h0012_3456, 32'hFFFF_FFFF, "LENS_K1 width");
    check_register(ADDRESS_LENS + 4, 32'h00AA_AAAA, 32'hFFFF_FFFF, "LENS_K2 width");
    set_lens(LENS_REFERENCE);
    check_lens(LENS_REFERENCE, "lens restored");
    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR after lens writes");

    // each channel of BORDER_COLOR alone, both phases of every bit, and bits 31:30
    foreach (border_patterns[item]) begin
      reg_write(ADDRESS_BORDER, border_patterns[item]);
      check_register(ADDRESS_BORDER, border_patterns[item] & 32'h3FFF_FFFF, 32'hFFFF_FFFF,
                     $sformatf("BORDER_COLOR written with %08x", border_patterns[item]));
    end
    reg_write(ADDRESS_BORDER, COLOR_RESETS);
    check_lens(LENS_REFERENCE, "lens after BORDER_COLOR writes");
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after BORDER_COLOR writes");

    // both entries of one calibration word, and the last core
    foreach (calibration[entry]) begin
      calibration[entry] = 32'h0;
    end
    for (int pair = 0; pair < 4; pair++) begin
      index = (pair == 0) ? 64 * 5 + 8 : (pair == 1) ? 4093 : (pair == 2) ? 0 : 64 * 62 + 1;
      reg_write(ADDRESS_CALIBRATION + index, 32'hA5A5_0000 | 32'(index));
      reg_write(ADDRESS_CALIBRATION + index + 2, 32'h5A5A_0000 | 32'(index + 2));
      check_register(ADDRESS_CALIBRATION + index, 32'hA5A5_0000 | 32'(index), 32'hFFFF_FFFF, "first entry of a word");
      check_register(ADDRESS_CALIBRATION + index + 2, 32'h5A5A_0000 | 32'(index + 2), 32'hFFFF_FFFF,
                     "second entry of a word");
      reg_write(ADDRESS_CALIBRATION + index, 32'hFFFF_FFFF);
      check_register(ADDRESS_CALIBRATION + index + 2, 32'h5A5A_0000 | 32'(index + 2), 32'hFFFF_FFFF,
                     "partner entry kept by a masked write");
      check_register(ADDRESS_CALIBRATION + index, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "entry rewritten");
    end

    // whole rows at both ends of the lattice, every bank and word half
    for (int lattice_row = 0; lattice_row < 64; lattice_row++) begin
      if (lattice_row < 4 || lattice_row >= 60) begin
        for (int lattice_column = 0; lattice_column < 64; lattice_column++) begin
          index = 64 * lattice_row + lattice_column;
          calibration[index] = {8'(index * 37), 12'(index), 12'(~index)};
          reg_write(ADDRESS_CALIBRATION + index, calibration[index]);
        end
      end
    end
    for (int lattice_row = 0; lattice_row < 64; lattice_row++) begin
      if (lattice_row < 4 || lattice_row >= 60) begin
        for (int lattice_column = 0; lattice_column < 64; lattice_column++) begin
          check_calibration(64 * lattice_row + lattice_column, "calibration row read back");
        end
      end
    end

    // sticky bits: a window ended by pix_sof, then a line sent while pix_ready is low
    load_calibration_file(BENCH_CALIBRATION);
    load_calibration(0, 7);
    set_lens(LENS_TOP);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(10);
    queue_window(40);
    waiting_for = "second window of the sticky-bit test";
    while (windows_started < 2) @(negedge clk_pix);
    poll_status(STATUS_FRAME_ERROR, 1'b1, 200, "window ended by pix_sof");
    feed_overrun = 1'b1;
    waiting_for = "overrun line";
    while (overrun_lines == 0 && !feed_idle()) @(negedge clk_pix);
    if (overrun_lines == 0) begin
      fail("pix_ready stayed high for 40 lines of a window queued behind a running frame");
    end else begin
      poll_status(STATUS_OVERRUN, 1'b1, 200, "line started while pix_ready was low");
    end
    // frame_busy stays set: the frame of the ended window still runs
    busy = 32'h1 << STATUS_FRAME_BUSY;
    check_register(ADDRESS_STATUS, busy | 32'h5, STATUS_FIELDS & ~(32'h1 << STATUS_BIST_DONE), "STATUS with two sticky bits");
    reg_write(ADDRESS_STATUS, 32'h0);
    check_register(ADDRESS_STATUS, busy | 32'h5, busy | STATUS_STICKY, "writing zeros clears nothing");
    reg_write(ADDRESS_STATUS, busy | (32'h1 << STATUS_OVERRUN));
    check_register(ADDRESS_STATUS, busy | 32'h4, busy | STATUS_STICKY, "W1C of overrun");
    reg_write(ADDRESS_STATUS, 32'h1 << STATUS_FRAME_ERROR);
    check_register(ADDRESS_STATUS, busy, busy | STATUS_STICKY, "W1C of frame_error");

    stop_feed();
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    check_reset_values("registers after a core reset", 64);
  endtask

  // ==========================================================================
  // Run: windows ended early, lens writes during a frame, grid edges
  // ==========================================================================

  task automatic run_windows();
    logic [31:0] status;
    load_table(TABLE_BOTTOM_RIGHT_COLOR);
    load_table(TABLE_TOP_LEFT_COLOR);
    load_table(TABLE_TOP);
    load_calibration_file(LOW_CALIBRATION);
    power_up();
    set_lens(LENS_BOTTOM_RIGHT);

    // Both maps leave the grid and the lattice hull, so pixels, samples and
    // cores all take the border color. The rows that the ended windows leave
    // unsampled stay black.
    reg_write(ADDRESS_BORDER, COLOR_WINDOWS);
    expect_frame(0, TABLE_BOTTOM_RIGHT_COLOR, OUTPUT_SIZE);
    expect_frame(1, TABLE_TOP_LEFT_COLOR, OUTPUT_SIZE);
    expect_frame(2, TABLE_TOP, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);

    // The calibration loads while window 0 streams: a lattice row takes about
    // 16 us to load and the window reaches one every 48 us, so every entry is
    // written well before its first read. The last cores of each row lie on
    // the first line of the next, so one visit writes the end of a row and
    // the start of the next.
    queue_window(422);
    load_calibration(0, 63);

    // Line 421 is accepted only once line 417 is free, so lattice rows 0 to
    // 54 are complete whenever the reset arrives.
    wait_feed_idle("422 lines of window 0");
    #(core_period + 0.31);
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
    queue_window(30);
    poll_status(STATUS_FRAME_ERROR, 1'b1, 200, "window 0 ended by the pixel reset");
    reg_write(ADDRESS_STATUS, 32'h1 << STATUS_FRAME_ERROR);

    // Window 1 is sampled with other gains, so a frame 1 made from window 0
    // shows, and with three cores of the left hull given a gain but moved
    // off the window. No line holding a core is sent before they are loaded.
    load_calibration_file(EDGE_CALIBRATION);
    load_calibration(0, 15);

    // Window 1 waits behind frame 0, so pix_ready falls within a few lines.
    // Its line 385 leaves rows 0 to 49 complete when the pix_sof of window 2
    // ends it.
    queue_lines(30, 356, 1'b0);
    queue_window(30);
    feed_overrun = 1'b1;
    waiting_for = "overrun line behind frame 0";
    while (overrun_lines == 0 && frames_completed == 0) @(negedge clk_pix);
    if (overrun_lines == 0) begin
      fail("pix_ready never low while window 1 waited for frame 0");
      feed_overrun = 1'b0;
    end else begin
      poll_status(STATUS_OVERRUN, 1'b1, 200, "line started while pix_ready was low");
      reg_write(ADDRESS_STATUS, 32'h1 << STATUS_OVERRUN);
    end

    // new terms during a frame reach the next frame only
    wait_rows(0, 500, "frame 0 before the first lens write");
    set_lens(LENS_TOP_LEFT);
    check_lens(LENS_TOP_LEFT, "lens registers after a write during a frame");
    note($sformatf("top left terms written at frame 0 row %0d", row));
    wait_rows(0, OUTPUT_SIZE, "frame 0 of a window ended by the pixel reset");
    check_register(ADDRESS_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "frame count after frame 0");

    // The span starts at the lattice rows of row 0, so frame 0 sets no flag.
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS after frame 0");

    wait_rows(1, 400, "frame 1 before the second lens write");
    set_lens(LENS_TOP);
    note($sformatf("top terms written at frame 1 row %0d", row));
    waiting_for = "pix_sof of window 2";
    while (windows_started < 3) @(negedge clk_pix);
    poll_status(STATUS_FRAME_ERROR, 1'b1, 200, "window 1 ended by pix_sof");
    reg_write(ADDRESS_STATUS, 32'h1 << STATUS_FRAME_ERROR);

    // window 2 again with the first gains
    load_calibration_file(BENCH_CALIBRATION);
    load_calibration(0, 15);
    queue_lines(30, WINDOW_LINES - 30, 1'b0);
    wait_rows(1, OUTPUT_SIZE, "frame 1 of a window ended by pix_sof");
    check_register(ADDRESS_FRAME_COUNT, 32'd2, 32'hFFFF_FFFF, "frame count after frame 1");

    // frame 1 fills tiles up to its last row, frame 2 from its first
    wait_rows(2, FIRST_ROWS, "frame 2 after two early ends");
    read_status(status);
    if ((status & STATUS_STICKY) != 0) begin
      fail($sformatf("error flags over frame 2, whose window is whole: STATUS %08x", status));
    end
  endtask

  // ==========================================================================
  // Run: resets alone, together, and across each cycle of a crossing
  // ==========================================================================

  task automatic reset_register_in_flight(input int step);
    logic [31:0] value;
    fork
      reg_access(1'b0, ADDRESS_ID, '0, value);
      begin
        if (!reg_req) begin
          @(posedge reg_req);
        end
        @(posedge clk_reg);
        #(step * core_period + 0.23);
        pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
      end
    join
    if (access_done) begin
      fail($sformatf("register access completed across a register reset, read %08x (step %0d)", value, step));
    end
    check_register(ADDRESS_BORDER, COLOR_RESETS, 32'hFFFF_FFFF,
                   $sformatf("BORDER_COLOR in the first cycle after a register reset (step %0d)", step));
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("ID after a register reset (step %0d)", step));
    check_register(ADDRESS_CONTROL, CONTROL_RUN, 32'hFFFF_FFFF,
                   $sformatf("CONTROL kept by a register reset (step %0d)", step));
  endtask

  task automatic reset_core_and_pixel(input int step);
    logic [31:0] value;
    int          frame;
    string       label;
    label = $sformatf("step %0d", step);
    frame = frames_started - 1;

    // pixel reset alone, step cycles of clk_core after a line reaches the ring
    wait_line($sformatf("line before the pixel reset, %s", label));
    #(step * core_period + 0.37);
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
    queue_window(WINDOW_LINES);
    check_register(ADDRESS_BORDER, COLOR_RESETS, 32'hFFFF_FFFF,
                   $sformatf("BORDER_COLOR in the first cycle after a pixel reset, %s", label));
    poll_status(STATUS_FRAME_ERROR, 1'b1, 200, $sformatf("pixel reset, %s", label));
    if (frames_started != frame + 1) begin
      fail($sformatf("pixel reset restarted the output frame, %s", label));
    end

    // Core reset alone, step cycles of clk_pix after a line of the next window
    // (the ring takes four lines while the ended frame still runs). A read
    // raised next to the core reset is held over it and then served.
    wait_line($sformatf("line before the core reset, %s", label), 1'b0);
    value = '0;
    access_done = 1'b0;
    fork
      begin
        if (step < 2) begin
          reg_access(1'b0, ADDRESS_ID, '0, value);
        end
      end
      begin
        #(step * PIX_PERIOD + 0.19);
        pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
      end
    join
    if (step < 2) begin
      if (!access_done || value !== ID_VALUE) begin
        fail($sformatf("read held over a core reset returned %08x (done %0b), %s", value, access_done, label));
      end
    end else if (step == 2) begin
      check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF,
                     $sformatf("BORDER_COLOR in the first cycle after a core reset, %s", label));
    end else begin
      check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF,
                     $sformatf("access in the first cycle after a core reset, %s", label));
    end
    check_reset_values($sformatf("after a core reset, %s", label), 64 * step + 5);
    reg_write(ADDRESS_BORDER, COLOR_RESETS);

    // The other gains make stale core values or tiles show in the next frame.
    if (step % 2 == 0) begin
      load_calibration_file(GAIN_CALIBRATION);
    end else begin
      load_calibration_file(BENCH_CALIBRATION);
    end
    restart_window(LENS_TOP, CONTROL_RUN, (step % 2 == 0) ? TABLE_TOP_GAIN : TABLE_TOP, FIRST_ROWS, 7,
                   $sformatf("window after a core reset, %s", label));
  endtask

  task automatic run_resets();
    load_table(TABLE_TOP);
    load_table(TABLE_TOP_GAIN);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();
    check_reset_values("reset values after power-up", -1);
    reg_write(ADDRESS_BORDER, COLOR_RESETS);
    set_lens(LENS_TOP);
    expect_frame(0, TABLE_TOP, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    load_calibration(0, 7);
    wait_rows(0, 2, "first window");

    // register resets while the frame streams
    for (int step = 0; step < 6; step++) begin
      reset_register_in_flight(step);
    end
    wait_rows(0, FIRST_ROWS, "frame across the register resets");

    for (int step = 0; step < 4; step++) begin
      reset_core_and_pixel(step);
    end

    // all three together in mid-traffic
    wait_line("line before the common reset");
    #($urandom_range(1000) * 0.0137);
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "access in the first cycle after all resets");
    check_reset_values("after all resets", 300);
    load_calibration_file(GAIN_CALIBRATION);
    restart_window(LENS_TOP, CONTROL_RUN, TABLE_TOP_GAIN, FIRST_ROWS, 7, "window after all resets");
  endtask

  // ==========================================================================
  // Run: gaps, long lines and back-pressure
  // ==========================================================================

  task automatic run_stream();
    logic [31:0] status;
    load_table(TABLE_TOP);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();
    load_calibration(0, 7);
    set_lens(LENS_TOP);

    // with run clear, accepted lines are freed unused, so the ring never fills
    queue_lines(0, 8, 1'b1);
    wait_feed_idle("eight lines sent while run is clear");
    if (frames_started != 0) begin
      fail("a frame started while run was clear");
    end

    expect_frame(0, TABLE_TOP, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    feed_gap_percent = 15;
    feed_delay_max = 6;
    feed_extra_line = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    queue_window(WINDOW_LINES);

    wait_rows(0, 2, "rows under random back-pressure");
    ready_mode = READY_LOW;
    waiting_for = "out_ready held low";
    #100000;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_rows(0, FIRST_ROWS, "rows after the long stall");
    read_status(status);
    if ((status & STATUS_STICKY) != 0) begin
      fail($sformatf("error flags with a legal source: STATUS %08x", status));
    end
  endtask

  // ==========================================================================
  // Run: held span at its limit, one row beyond it and folded back
  // ==========================================================================

  task automatic run_span();
    logic [31:0] status;
    int          frame;
    load_table(TABLE_LIMIT);
    load_table(TABLE_BEYOND_COLOR);
    load_table(TABLE_FOLD_BACK_COLOR);
    load_table(TABLE_QUARTER);
    load_table(TABLE_TOP_LEFT_INVERSE);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();
    set_lens(LENS_LIMIT);
    expect_frame(0, TABLE_LIMIT, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    load_calibration(0, 31);
    wait_rows(0, FIRST_ROWS, "span at the limit");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "span at the limit");

    // The span starts at lattice row 19, where row 0 of the map one row beyond
    // the limit reads, so no sample is dropped.
    stop_feed();
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    set_lens(LENS_BEYOND);
    reg_write(ADDRESS_BORDER, COLOR_SPAN);
    expect_frame(frames_started, TABLE_BEYOND_COLOR, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    wait_rows(frames_started, FIRST_ROWS, "span one row beyond");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "span one row beyond");

    // Each of the first rows of the fold-back map reads lattice rows 0 to 34,
    // so the samples that the span rule drops take the border color. Its walks
    // cross calibration rows 32 and up, which are loaded first, so that no
    // memory content left from power-up can end a walk at the step limit.
    stop_feed();
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    load_calibration(32, 63);
    set_lens(LENS_FOLD_BACK);
    reg_write(ADDRESS_BORDER, COLOR_SPAN);
    frame = frames_started;
    expect_frame(frame, TABLE_FOLD_BACK_COLOR, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    wait_rows(frame, FIRST_ROWS, "fold-back map");
    read_status(status);
    if (!status[STATUS_SPAN_ERROR] || (status & ~(32'h1 << STATUS_SPAN_ERROR) & STATUS_STICKY) != 0) begin
      fail($sformatf("fold-back map: STATUS %08x, expected span_error alone", status));
    end

    // Every later row sets the flag again, so the output is stalled first
    // until the fills in flight have ended.
    ready_mode = READY_LOW;
    #20000;
    reg_write(ADDRESS_STATUS, 32'h1 << STATUS_SPAN_ERROR);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "span_error cleared");
    ready_mode = READY_HIGH;

    // The first rows of the top left map lie wholly off the grid, where the
    // warp gives the color itself. They take the windows run's color
    // inverted, so that the warp shows every bit of the color at both levels.
    stop_feed();
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    set_lens(LENS_TOP_LEFT);
    reg_write(ADDRESS_BORDER, COLOR_FRAME);
    frame = frames_started;
    expect_frame(frame, TABLE_TOP_LEFT_INVERSE, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    wait_rows(frame, FIRST_ROWS, "top left map in the inverted color");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "top left map in the inverted color");

    // The quarter map shows the whole window at one pixel per sensor pixel
    // and refills its tiles on every output row. The sampler waits at line
    // 199 until the span leaves lattice row 0, then writes the low end of
    // row 23 and the start of row 24 while the locator fills the next tile
    // row, so the value queue holds both rows. Rows 188 and up use row 23.
    stop_feed();
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    load_calibration_file(LOW_CALIBRATION);

    // The core reset returns the border color to zero, which the quarter
    // map's pixels off the grid and samples outside the hull show.
    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR after the core reset");
    set_lens(LENS_QUARTER);
    frame = frames_started;
    expect_frame(frame, TABLE_QUARTER, QUARTER_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    load_calibration(0, 63);
    wait_rows(frame, QUARTER_ROWS, "rows held at the span limit");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "span held by the quarter map");
  endtask

  // ==========================================================================
  // Run: folded and collapsed triangles
  // ==========================================================================

  task automatic run_fold();
    load_table(TABLE_FOLD_COLOR);
    load_calibration_file(FOLD_CALIBRATION);
    power_up();
    set_lens(LENS_FOLD);

    // samples in the invalid triangles and at the step limit take the border color
    reg_write(ADDRESS_BORDER, COLOR_FOLD);
    expect_frame(0, TABLE_FOLD_COLOR, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    load_calibration(0, 7);
    wait_rows(0, FIRST_ROWS, "rows over the folded triangles");

    // Walks around the fold run into the step limit, and nothing else fails.
    check_register(ADDRESS_STATUS, 32'h1 << STATUS_STEP_ERROR, STATUS_STICKY, "STATUS over the folded triangles");
    reg_write(ADDRESS_STATUS, 32'h1 << STATUS_STEP_ERROR);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "step_error cleared");
  endtask

  // ==========================================================================
  // Run: ignored lines of any length, and bist_start during the self-test
  // ==========================================================================

  // Lines of a few pixels, back to back. They are driven 1 ns after the falling
  // edge, once the idle feeder has cleared the strobes on that edge.
  task automatic send_short_lines(input int lines, input int pixels, input string label);
    wait_feed_idle(label);
    waiting_for = label;
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < pixels; x++) begin
        @(negedge clk_pix);
        #1;
        if (x == 0 && !pix_ready) begin
          fail($sformatf("%s: pix_ready low before line %0d", label, line));
          return;
        end
        pix_valid = 1'b1;
        pix_sof   = 1'b0;
        pix_eol   = x == pixels - 1;
        pix_data  = source_pixel(PATTERN_GARBAGE, x, line);
      end
    end
    @(negedge clk_pix);
  endtask

  task automatic run_ignored();
    localparam int BIST_OPERATIONS = 10 * (512 + 512 + 512 + 256);
    realtime bist_start_ns;
    realtime bist_ns;
    load_table(TABLE_TOP);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();

    // with run clear a whole window is freed unused and closes at its line 511
    queue_window(WINDOW_LINES);
    wait_feed_idle("window with run clear");

    // A line that took a ring slot would fill the ring within four short
    // lines, long before the core side could free them.
    send_short_lines(64, 1, "lines of one pixel after line 511");
    send_short_lines(32, 2, "lines of two pixels after line 511");
    send_short_lines(16, 3, "lines of three pixels after line 511");
    queue_lines(WINDOW_LINES, 4, 1'b0);
    wait_feed_idle("whole lines after line 511");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, "STATUS after the lines beyond the window");

    // A bist_start written while the self-test runs is ignored, so the test
    // runs once, for its usual time, and every macro passes. Each sets bist_ignored.
    waiting_for = "self-test with bist_start written again";
    reg_write(ADDRESS_CONTROL, CONTROL_BIST);
    bist_start_ns = $realtime;
    poll_status(STATUS_BIST_BUSY, 1'b1, 20, "bist_start with run clear");
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_write(ADDRESS_CONTROL, CONTROL_BIST);
      check_register(ADDRESS_STATUS, 32'h210, 32'h0000_0310, "bist_start written during the self-test");
      #(30000.0 + $urandom_range(1000) * 1.37);
    end
    poll_status(STATUS_BIST_DONE, 1'b1, 2000, "self-test with bist_start written again");
    bist_ns = $realtime - bist_start_ns;
    if (bist_ns < BIST_OPERATIONS * core_period || bist_ns > BIST_OPERATIONS * core_period + 20000.0) begin
      fail($sformatf("self-test with bist_start written again took %0.0f ns, expected %0d operations", bist_ns,
                     BIST_OPERATIONS));
    end
    check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test with bist_start written again");
    check_register(ADDRESS_STATUS, 32'h110, STATUS_FIELDS, "STATUS after the self-test");

    // the next window from its own pix_sof
    set_lens(LENS_TOP);
    expect_frame(0, TABLE_TOP, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    load_calibration(0, 7);
    wait_rows(0, FIRST_ROWS, "window after the ignored lines");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS over the window after the ignored lines");
  endtask

  // ==========================================================================
  // Run: ports at the instant a reset asserts
  // ==========================================================================

  localparam real ASSERTION_NS = 0.01;

  int assertions_out_valid = 0;
  int assertions_pix_ready = 0;
  int assertions_reg_ack   = 0;

  // {out_valid, out_sof, out_eol, out_data, pix_ready, reg_ack}
  function automatic logic [34:0] port_levels();
    return {out_valid, out_sof, out_eol, out_data, pix_ready, reg_ack};
  endfunction

  // A random instant between the falling and the next rising edge of clk_core
  task automatic random_core_instant();
    @(negedge clk_core);
    #(0.2 + (core_period / 2.0 - 0.5) * $urandom_range(1000) / 1000.0);
  endtask

  // Asserts the chosen resets, checks the ports ASSERTION_NS later and
  // releases them after the minimum length. A port of another domain must
  // hold, unless its clock rose in between.
  task automatic assert_resets(input bit core, input bit pixel, input bit register, input string label);
    logic [34:0] levels_then;
    logic [34:0] levels_now;
    logic [2:0]  clocks_then;
    logic [2:0]  clocks_now;
    bit          core_rose;
    bit          pix_rose;
    bit          reg_rose;
    if (core || pixel) begin
      feed_abort = feed_busy;
    end
    levels_then = port_levels();
    clocks_then = {clk_core, clk_pix, clk_reg};
    if (core) rst_core_n = 1'b0;
    if (pixel) rst_pix_n = 1'b0;
    if (register) rst_reg_n = 1'b0;
    #(ASSERTION_NS);
    levels_now = port_levels();
    clocks_now = {clk_core, clk_pix, clk_reg};
    core_rose = !clocks_then[2] && clocks_now[2];
    pix_rose  = !clocks_then[1] && clocks_now[1];
    reg_rose  = !clocks_then[0] && clocks_now[0];

    if (core) begin
      if (levels_now[34:32] != 3'b000) begin
        fail($sformatf("%s: out_valid, out_sof, out_eol %03b at once after rst_core_n fell", label, levels_now[34:32]));
      end
      assertions_out_valid += int'(levels_then[34]);
    end else if (!core_rose && levels_now[34:2] != levels_then[34:2]) begin
      fail($sformatf("%s: output stream changed between clock edges", label));
    end
    if (core || pixel) begin
      if (levels_now[1]) begin
        fail($sformatf("%s: pix_ready high at once after the reset asserted", label));
      end
      assertions_pix_ready += int'(levels_then[1]);
    end else if (!pix_rose && levels_now[1] != levels_then[1]) begin
      fail($sformatf("%s: pix_ready changed between clock edges", label));
    end
    if (core || register) begin
      if (levels_now[0]) begin
        fail($sformatf("%s: reg_ack high at once after the reset asserted", label));
      end
      assertions_reg_ack += int'(levels_then[0]);
    end else if (!reg_rose && levels_now[0] != levels_then[0]) begin
      fail($sformatf("%s: reg_ack changed between clock edges", label));
    end

    #(RESET_NS - ASSERTION_NS);
    if (core) rst_core_n = 1'b1;
    if (pixel) rst_pix_n = 1'b1;
    if (register) rst_reg_n = 1'b1;
  endtask

  // A read whose request stays high after reg_ack, so reg_ack stays high too
  task automatic hold_read(input int address, input string label);
    @(negedge clk_reg);
    reg_addr = 14'(address);
    reg_we = 1'b0;
    reg_req = 1'b1;
    for (int waited = 0; waited < 2000 && !reg_ack; waited++) begin
      @(negedge clk_reg);
    end
    if (!reg_ack) begin
      fail($sformatf("%s: no reg_ack for a held read", label));
    end
  endtask

  task automatic end_read(input string label);
    @(negedge clk_reg);
    reg_req = 1'b0;
    for (int waited = 0; waited < 2000 && reg_ack; waited++) begin
      @(negedge clk_reg);
    end
    if (reg_ack) begin
      fail($sformatf("%s: reg_ack stuck high", label));
    end
    port_free_time = $realtime;
  endtask

  // a falling edge of clk_core with the stream stalled or moving, and reg_ack high
  task automatic wait_busy_ports(input string label);
    waiting_for = label;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk_core);
      if (out_valid && pix_ready && reg_ack) begin
        return;
      end
    end
    fail($sformatf("%s: out_valid, pix_ready and reg_ack never high together", label));
  endtask

  task automatic run_assertion();
    localparam int HELD_CYCLES = 20;
    bit seen;
    int acknowledged;
    load_table(TABLE_TOP);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();
    load_calibration(0, 7);
    set_lens(LENS_TOP);
    expect_frame(0, TABLE_TOP, 2);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    queue_window(WINDOW_LINES);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_rows(0, 2, "first rows");

    // register resets with reg_ack held high by the master
    for (int trial = 0; trial < 3; trial++) begin
      hold_read(ADDRESS_ID, "read before a register reset");
      random_core_instant();
      assert_resets(1'b0, 1'b0, 1'b1, $sformatf("register reset %0d", trial));
      reg_req = 1'b0;
      check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "access after a register reset at a random instant");
    end

    // pixel resets, the first while the window streams
    for (int trial = 0; trial < 3; trial++) begin
      waiting_for = "pix_ready before a pixel reset";
      while (!pix_ready) @(negedge clk_pix);
      repeat ($urandom_range(40)) @(negedge clk_pix);
      random_core_instant();
      assert_resets(1'b0, 1'b1, 1'b0, $sformatf("pixel reset %0d", trial));
    end
    check_register(ADDRESS_CONTROL, CONTROL_RUN, 32'hFFFF_FFFF, "CONTROL kept by the pixel and register resets");

    // A core reset with a read acknowledged and held: the read is not
    // performed again, so reg_ack stays low while reg_req is held, and the next
    // window is sampled as the model says. A read whose reg_ack the master has
    // not yet sampled, which other random instants can give, is served after
    // the reset.
    hold_read(ADDRESS_ID, "read before a core reset");
    wait_busy_ports("ports high before a core reset");
    random_core_instant();
    seen = master_ack;
    assert_resets(1'b1, 1'b0, 1'b0, "core reset");
    waiting_for = "held read after the core reset";
    if (seen) begin
      acknowledged = 0;
      repeat (HELD_CYCLES) begin
        @(negedge clk_reg);
        if (reg_ack) begin
          acknowledged++;
        end
      end
      if (acknowledged > 0) begin
        fail($sformatf("read held over a core reset: reg_ack high for %0d of %0d cycles after the reset",
                       acknowledged, HELD_CYCLES));
      end
    end else begin
      for (int waited = 0; waited < 2000 && !reg_ack; waited++) begin
        @(negedge clk_reg);
      end
      if (!reg_ack || reg_rdata !== ID_VALUE) begin
        fail($sformatf("read unseen over a core reset: reg_ack %0b, read %08x", reg_ack, reg_rdata));
      end
    end

    // reg_req low for a whole cycle, so the port sees the next read as new
    end_read("read held over a core reset");
    @(negedge clk_reg);
    port_free_time = $realtime;
    check_reset_values("after a core reset at a random instant", 64);
    load_calibration(0, 7);
    restart_window(LENS_TOP, CONTROL_RUN, TABLE_TOP, FIRST_ROWS, -1, "window after a core reset at a random instant");

    // all three together
    hold_read(ADDRESS_ID, "read before all resets");
    wait_busy_ports("ports high before all resets");
    random_core_instant();
    assert_resets(1'b1, 1'b1, 1'b1, "all resets");
    reg_req = 1'b0;
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "access after all resets at a random instant");

    if (assertions_out_valid == 0 || assertions_pix_ready == 0 || assertions_reg_ack == 0) begin
      fail($sformatf("a port was never high when its reset asserted: out_valid %0d, pix_ready %0d, reg_ack %0d times",
                     assertions_out_valid, assertions_pix_ready, assertions_reg_ack));
    end
    note($sformatf("resets asserted with out_valid high %0d times, pix_ready high %0d, reg_ack high %0d",
                   assertions_out_valid, assertions_pix_ready, assertions_reg_ack));
  endtask

  // ==========================================================================
  // Run: bist_start refusals, bist_ignored and window_busy
  // ==========================================================================

  // The flag is cleared first, so the write alone decides it: a start raises
  // bist_busy and leaves the flag clear, a refusal sets the flag and leaves
  // bist_busy and bist_done as they were.
  task automatic request_bist(input logic [31:0] control, input bit start, input string label);
    logic [31:0] earlier;
    logic [31:0] later;
    reg_write(ADDRESS_STATUS, STATUS_IGNORED);
    read_status(earlier);
    if (earlier[STATUS_BIST_IGNORED]) begin
      fail($sformatf("%s: bist_ignored not cleared by a write of 1: STATUS %08x", label, earlier));
    end
    reg_write(ADDRESS_CONTROL, control);
    read_status(later);
    if (start && (!later[STATUS_BIST_BUSY] || later[STATUS_BIST_IGNORED])) begin
      fail($sformatf("%s: self-test not started: STATUS %08x before the write, %08x after", label, earlier, later));
    end
    if (!start && (!later[STATUS_BIST_IGNORED] || later[STATUS_BIST_BUSY] != earlier[STATUS_BIST_BUSY] ||
                   later[STATUS_BIST_DONE] != earlier[STATUS_BIST_DONE])) begin
      fail($sformatf("%s: not refused alone: STATUS %08x before the write, %08x after", label, earlier, later));
    end
    check_register(ADDRESS_CONTROL, control & (CONTROL_RUN | CONTROL_CACHE), 32'hFFFF_FFFF,
                   $sformatf("%s: CONTROL", label));
  endtask

  task automatic raise_overrun(input string label);
    int lines;
    lines = overrun_lines;
    feed_overrun = 1'b1;
    waiting_for = label;
    while (overrun_lines == lines && feed_busy) @(negedge clk_pix);
    if (overrun_lines == lines) begin
      fail($sformatf("%s: pix_ready never low", label));
      feed_overrun = 1'b0;
    end else begin
      poll_status(STATUS_OVERRUN, 1'b1, 200, label);
    end
  endtask

  task automatic run_bist_status();
    localparam int BIST_OPERATIONS = 10 * (512 + 512 + 512 + 256);
    localparam logic [31:0] FRAME_BUSY  = 32'h1 << STATUS_FRAME_BUSY;
    localparam logic [31:0] WINDOW_BUSY = 32'h1 << STATUS_WINDOW_BUSY;
    localparam logic [31:0] ERRORS      = (32'h1 << STATUS_OVERRUN) | (32'h1 << STATUS_FRAME_ERROR);
    logic [31:0] value;
    realtime     bist_start_ns;
    realtime     bist_ns;
    int          windows;
    power_up();
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");

    // self-test taken, then refused while it runs
    waiting_for = "self-test";
    bist_start_ns = $realtime;
    request_bist(CONTROL_BIST, 1'b1, "bist_start with the block idle");
    request_bist(CONTROL_BIST, 1'b0, "bist_start while bist_busy");
    reg_write(ADDRESS_CONTROL, CONTROL_BIST);
    check_register(ADDRESS_STATUS, STATUS_IGNORED | (32'h1 << STATUS_BIST_BUSY), 32'hFFFF_FFFF,
                   "second bist_start while bist_busy");
    poll_status(STATUS_BIST_DONE, 1'b1, 2000, "self-test with bist_start refused during it");
    bist_ns = $realtime - bist_start_ns;
    if (bist_ns < BIST_OPERATIONS * core_period || bist_ns > BIST_OPERATIONS * core_period + 20000.0) begin
      fail($sformatf("self-test with bist_start refused during it took %0.0f ns, expected %0d operations", bist_ns,
                     BIST_OPERATIONS));
    end
    check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test with bist_start refused during it");
    check_register(ADDRESS_STATUS, 32'h100 | STATUS_IGNORED, 32'hFFFF_FFFF, "STATUS after the self-test");

    // write 1 to clear bit 4 alone
    reg_write(ADDRESS_STATUS, ~STATUS_IGNORED);
    check_register(ADDRESS_STATUS, 32'h100 | STATUS_IGNORED, 32'hFFFF_FFFF, "STATUS written with bit 4 clear");
    reg_write(ADDRESS_STATUS, STATUS_IGNORED);
    check_register(ADDRESS_STATUS, 32'h100, 32'hFFFF_FFFF, "bist_ignored cleared by a write of 1");

    // run set in the same write, then run set before it; the second clears run
    request_bist(CONTROL_RUN | CONTROL_BIST, 1'b0, "bist_start with run set in the same write");
    request_bist(CONTROL_BIST, 1'b0, "bist_start with run set before the write");

    // The warp's frame waits for a window that cannot start with run clear,
    // so frame_busy stays set until the core reset.
    request_bist(CONTROL_BIST, 1'b0, "bist_start with frame_busy set and no window");
    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED, STATUS_FIELDS & ~(32'h1 << STATUS_BIST_DONE),
                   "STATUS with a frame waiting for its window");
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset of the waiting frame");

    // window_busy during a window whose run is cleared
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    windows = windows_started;
    queue_window(WINDOW_LINES);
    wait_line("first line of the window");
    wait_line("second line of the window");
    check_register(ADDRESS_STATUS, FRAME_BUSY | WINDOW_BUSY, STATUS_FIELDS, "STATUS during a window");
    reg_write(ADDRESS_CONTROL, 32'h0);
    request_bist(CONTROL_BIST, 1'b0, "bist_start while a window is received");
    check_register(ADDRESS_STATUS, FRAME_BUSY | WINDOW_BUSY | STATUS_IGNORED, STATUS_FIELDS,
                   "STATUS during a window with run cleared");

    // pixel reset in mid-window: the window ends, the flag stays
    wait_line("line before the pixel reset");
    #(3 * core_period + 0.41);
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
    check_register(ADDRESS_STATUS, STATUS_IGNORED, STATUS_IGNORED, "STATUS in the first access after a pixel reset");
    poll_status(STATUS_WINDOW_BUSY, 1'b0, 200, "window ended by the pixel reset");
    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | (32'h1 << STATUS_FRAME_ERROR), STATUS_FIELDS,
                   "STATUS after the window");

    // register reset with a read in flight and lines arriving
    queue_lines(0, 16, 1'b0);
    wait_line("line before the register reset");
    fork
      reg_access(1'b0, ADDRESS_ID, '0, value);
      begin
        if (!reg_req) begin
          @(posedge reg_req);
        end
        @(posedge clk_reg);
        #(2 * core_period + 0.23);
        pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
      end
    join
    check_register(ADDRESS_STATUS, STATUS_IGNORED | FRAME_BUSY, STATUS_IGNORED | FRAME_BUSY | WINDOW_BUSY,
                   "STATUS in the first access after a register reset");
    request_bist(CONTROL_BIST, 1'b0, "bist_start after the register reset");

    // core reset with lines arriving
    wait_line("line before the core reset");
    #(PIX_PERIOD + 0.17);
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in the first access after a core reset");
    stop_feed();

    // Sticky bits beside the flag: a window ended by pix_sof, then a line
    // sent while pix_ready is low behind the frame that still runs.
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    windows = windows_started;
    queue_window(10);
    queue_window(40);
    waiting_for = "second window of the sticky bits";
    while (windows_started < windows + 2) @(negedge clk_pix);
    poll_status(STATUS_FRAME_ERROR, 1'b1, 200, "window ended by pix_sof");
    raise_overrun("line started while pix_ready was low");
    request_bist(CONTROL_RUN | CONTROL_BIST, 1'b0, "bist_start with run and frame_busy set");
    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | ERRORS, STATUS_FIELDS, "STATUS with three sticky bits");

    // writes that clear nothing
    reg_write(ADDRESS_STATUS, 32'h0);
    reg_write(ADDRESS_BORDER, STATUS_IGNORED);
    reg_write(ADDRESS_LENS + 4, STATUS_IGNORED);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN | STATUS_IGNORED);
    reg_access(1'b0, ADDRESS_STATUS, 32'hFFFF_FFFF, value);
    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | ERRORS, STATUS_FIELDS,
                   "bit 4 written to other registers, and zeros to STATUS");

    // bit 4 alone, bits 3:0 alone, then all
    reg_write(ADDRESS_STATUS, STATUS_IGNORED);
    check_register(ADDRESS_STATUS, FRAME_BUSY | ERRORS, STATUS_FIELDS, "W1C of bist_ignored alone");
    reg_write(ADDRESS_CONTROL, CONTROL_RUN | CONTROL_BIST);
    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | ERRORS, STATUS_FIELDS, "bist_ignored set again");
    reg_write(ADDRESS_STATUS, STATUS_STICKY);
    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED, STATUS_FIELDS, "W1C of bits 3:0");
    raise_overrun("second line started while pix_ready was low");
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_register(ADDRESS_STATUS, FRAME_BUSY, STATUS_FIELDS, "W1C of all sticky bits");

    // the running frame ends with a core reset
    stop_feed();
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the last core reset");
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the last core reset");
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    if (bist_refusals_seen < 9 || bist_starts_seen < 1) begin
      fail($sformatf("bist_start monitor judged %0d starts and %0d refusals", bist_starts_seen, bist_refusals_seen));
    end
  endtask

  // ==========================================================================
  // Run: zoom on the grid center, whose first row needs a raised span
  // ==========================================================================

  // Row 0 reads tile row 12 alone, which needs lattice rows 21 to 26 at most,
  // so the span must start at row 21 and not at row 0. The border color marks
  // any sample that the span drops.
  task automatic run_zoom();
    load_table(TABLE_ZOOM_COLOR);
    load_calibration_file(REFERENCE_CALIBRATION);
    power_up();
    set_lens(LENS_ZOOM);
    reg_write(ADDRESS_BORDER, COLOR_FRAME);
    expect_frame(0, TABLE_ZOOM_COLOR, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);

    // As in the windows run, every calibration row is written well before the
    // sampler reaches its lines.
    queue_window(WINDOW_LINES);
    load_calibration(0, 63);
    wait_rows(0, FIRST_ROWS, "first rows of the zoom map");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS over the first rows of the zoom map");
  endtask

  // ==========================================================================
  // Run: register requests across a core reset
  // ==========================================================================

  // A write of LENS_CV is acknowledged, and in the next cycle the master puts
  // a write of all ones to another register on the bus, holds reg_req for 40
  // more cycles and a core reset starts. The acknowledged request must not be
  // performed again, so reg_ack stays low until reg_req falls and the register
  // keeps its reset value.
  task automatic acknowledged_over_core_reset(input int address, input logic [31:0] reset_value,
                                              input string label);
    localparam int HOLD_CYCLES = 40;
    int waited;
    int acknowledged;
    waiting_for = label;
    @(negedge clk_reg);
    reg_addr = 14'(ADDRESS_LENS + 1);
    reg_we = 1'b1;
    reg_wdata = 32'h0000_1234;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!master_ack && waited < 2000);
    if (!master_ack) begin
      reg_req = 1'b0;
      fail($sformatf("%s: no reg_ack for the write of LENS_CV", label));
      return;
    end

    // new bus and core reset together, reg_req still high
    reg_addr = 14'(address);
    reg_wdata = 32'h3FFF_FFFF;
    acknowledged = 0;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
      repeat (HOLD_CYCLES) begin
        @(negedge clk_reg);
        if (rst_core_n && master_ack) begin
          acknowledged++;
        end
      end
    join

    // A block that keeps reg_ack low has none to lower here, so reg_req stays
    // low for two cycles before the next request, as after a normal access.
    reg_req = 1'b0;
    repeat (2) @(negedge clk_reg);
    waited = 0;
    while (master_ack && waited < 2000) begin
      @(negedge clk_reg);
      waited++;
    end
    port_free_time = $realtime;
    if (acknowledged > 0) begin
      fail($sformatf("%s: reg_ack high for %0d cycles after the core reset with the acknowledged reg_req still high",
                     label, acknowledged));
    end
    check_register(address, reset_value, 32'hFFFF_FFFF, $sformatf("%s: register on the bus", label));
    check_register(ADDRESS_LENS + 1, 32640, 32'hFFFF_FFFF, $sformatf("%s: LENS_CV", label));
  endtask

  // A write that is still waiting for reg_ack when the core reset asserts is
  // performed after the reset and acknowledged. The reset clears the register,
  // so the value read back shows that the write came after it.
  task automatic waiting_over_core_reset(input logic [31:0] data, input string label);
    realtime reset_end;
    int      waited;
    waiting_for = label;
    @(negedge clk_reg);
    reg_addr = 14'(ADDRESS_BORDER);
    reg_we = 1'b1;
    reg_wdata = data;
    reg_req = 1'b1;

    // one edge of clk_reg with the request, far too early for the core to act on it
    @(posedge clk_reg);
    #1;
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    reset_end = $realtime;
    waited = 0;
    while (!master_ack && waited < 2000) begin
      @(negedge clk_reg);
      waited++;
    end
    if (!master_ack) begin
      fail($sformatf("%s: no reg_ack after the core reset", label));
    end else begin
      note($sformatf("%s: reg_ack %0.1f ns after the core reset", label, $realtime - reset_end));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (master_ack && waited < 2000);
    port_free_time = $realtime;
    check_register(ADDRESS_BORDER, data & 32'h3FFF_FFFF, 32'hFFFF_FFFF, $sformatf("%s: BORDER_COLOR", label));
  endtask

  task automatic run_acknowledge();
    power_up();
    acknowledged_over_core_reset(ADDRESS_BORDER, 32'h0, "BORDER_COLOR on the bus over a core reset");
    acknowledged_over_core_reset(ADDRESS_LENS, 32640, "LENS_CU on the bus over a core reset");
    check_reset_values("after the core resets", -1);
    waiting_over_core_reset(COLOR_WINDOWS, "write waiting over a core reset");
  endtask

  // ==========================================================================
  // Run: a core reset before the master has seen reg_ack
  // ==========================================================================

  // The core reset asserts between the rising edge at which reg_ack rises and
  // the next one, so the master never samples reg_ack and keeps its request
  // on the bus. The request must be performed after the reset and acknowledged
  // within 16 clk_reg cycles of the reset's end.
  task automatic unseen_over_core_reset(input bit write, input int address, input logic [31:0] data,
                                        input real delay, input string label);
    localparam int ACK_CYCLES = 16;
    realtime     reset_end;
    logic [31:0] read_data;
    int          waited;
    waiting_for = label;
    @(negedge clk_reg);
    reg_addr = 14'(address);
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;

    // reg_ack rises just after a rising edge; the reset follows within the cycle
    waited = 0;
    while (!reg_ack && waited < 2000) begin
      @(reg_ack or negedge clk_reg);
      if (!clk_reg) begin
        waited++;
      end
    end
    if (!reg_ack) begin
      reg_req = 1'b0;
      fail($sformatf("%s: no reg_ack before the core reset", label));
      return;
    end
    #(reg_edge_time + delay - $realtime);
    if (master_ack) begin
      fail($sformatf("%s: the reset came after the master sampled reg_ack", label));
    end
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    reset_end = $realtime;

    // the master still holds the bus
    waited = 0;
    while (!master_ack && rst_core_n && waited < 2000) begin
      @(negedge clk_reg);
      waited++;
    end
    if (!master_ack) begin
      reg_req = 1'b0;
      fail($sformatf("%s: no reg_ack after the core reset", label));
      port_free_time = -1.0;
      repeat (4) @(negedge clk_reg);
      return;
    end
    if (ack_rise_time - reset_end > ACK_CYCLES * REG_PERIOD) begin
      fail($sformatf("%s: reg_ack %0.1f ns after the core reset, more than %0d clk_reg cycles", label,
                     ack_rise_time - reset_end, ACK_CYCLES));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (master_ack && waited < 2000);
    port_free_time = $realtime;
    if (!write && read_data !== data) begin
      fail($sformatf("%s: read of %04x after the reset returned %08x, expected %08x", label, address,
                     read_data, data));
    end
    if (write) begin
      check_register(address, data, 32'hFFFF_FFFF, $sformatf("%s: read back", label));
    end
  endtask

  task automatic run_unseen_acknowledge();
    real delays [5] = '{1.0, 5.0, 10.0, 15.0, 18.0};
    power_up();
    foreach (delays[index]) begin
      unseen_over_core_reset(1'b1, ADDRESS_LENS, 32'h0000_1234 + index, delays[index],
                             $sformatf("write of LENS_CU, core reset %0.0f ns after reg_ack", delays[index]));
      unseen_over_core_reset(1'b0, ADDRESS_ID, ID_VALUE, delays[index],
                             $sformatf("read of ID, core reset %0.0f ns after reg_ack", delays[index]));
    end
  endtask

  // ==========================================================================
  // Run: a frame that reads no tile waits for its window
  // ==========================================================================

  // Frame 0 maps every pixel off the grid, so it reads no tile, and starts when
  // run is set. It must still wait for window 0, and frame 1 must be made from
  // window 1. Window 0 carries the power workload's pattern and window 1 the
  // test image, so a frame made from the wrong window shows in its rows.
  task automatic run_late_window();
    int first_pixel_lines;
    load_table(TABLE_TOP);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();
    color_table(TABLE_COLOR_ONLY, COLOR_WINDOWS);
    load_calibration(0, 7);
    set_lens(LENS_OUTSIDE);
    reg_write(ADDRESS_BORDER, COLOR_WINDOWS);
    expect_frame(0, TABLE_COLOR_ONLY, OUTPUT_SIZE);
    expect_frame(1, TABLE_TOP, FIRST_ROWS);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);

    // the next frame's terms during the wait
    waiting_for = "frame 0 with no window";
    set_lens(LENS_TOP);
    #50000;

    // A frame 0 that leaves without its window is let finish before window 0
    // is sent, as after a long wait, so that frame 1 shows which window it
    // takes. Otherwise the first pixel is watched for.
    first_pixel_lines = -1;
    if (out_transfers != 0) begin
      fail($sformatf("frame 0 sent %0d pixels with no pixel received", out_transfers));
      waiting_for = "frame 0 sent with no window";
      while (frames_completed == 0) @(negedge clk_core);
    end else begin
      fork
        begin
          while (out_transfers == 0) @(negedge clk_core);
          first_pixel_lines = lines_accepted;
        end
      join_none
    end

    // window 1 right behind window 0, whatever the frames do meanwhile
    feed_pattern = PATTERN_VIRUS;
    queue_window(WINDOW_LINES);
    fork
      begin
        while (!feed_idle()) @(negedge clk_pix);
        note($sformatf("window 0 sent by frame %0d row %0d", frames_started - 1, row));
        feed_pattern = PATTERN_TEST;
        queue_window(WINDOW_LINES);
      end
    join_none
    wait_rows(1, FIRST_ROWS, "frame 1 from window 1");
    if (first_pixel_lines == 0) begin
      fail("frame 0 sent its first pixel before the first line of window 0");
    end
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS over frames 0 and 1");
  endtask

  // ==========================================================================
  // Run: pixel lines during the self-test with run set
  // ==========================================================================

  // Lines sent while bist_busy is high start no window, even once run is set,
  // so the first frame after the self-test comes from the next window.
  task automatic run_bist_lines();
    localparam logic [31:0] BUSY = (32'h1 << STATUS_BIST_BUSY) | (32'h1 << STATUS_WINDOW_BUSY);
    int delay;
    load_table(TABLE_TOP);
    load_calibration_file(BENCH_CALIBRATION);
    power_up();
    load_calibration(0, 7);
    set_lens(LENS_TOP);
    expect_frame(0, TABLE_TOP, FIRST_ROWS);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, "STATUS before the self-test");

    // run set 10 to 8,000 core cycles into the self-test, then six lines from pix_sof
    waiting_for = "self-test with run set";
    reg_write(ADDRESS_CONTROL, CONTROL_BIST);
    delay = $urandom_range(8000, 10);
    #(delay * core_period);
    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
    note($sformatf("run set %0d core cycles after bist_start", delay));
    queue_window(6);
    wait_line("first line during the self-test");
    wait_line("second line during the self-test");
    check_register(ADDRESS_STATUS, 32'h1 << STATUS_BIST_BUSY, BUSY, "STATUS during lines in the self-test");
    wait_feed_idle("six lines during the self-test");
    check_register(ADDRESS_STATUS, 32'h1 << STATUS_BIST_BUSY, BUSY, "STATUS after six lines in the self-test");
    poll_status(STATUS_BIST_DONE, 1'b1, 2000, "self-test with run set");
    check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test with run set");
    check_register(ADDRESS_STATUS, 32'h100, BUSY | STATUS_STICKY | (32'h1 << STATUS_BIST_DONE),
                   "STATUS after the self-test");

    // the first window after the self-test
    load_calibration(0, 7);
    queue_window(WINDOW_LINES);
    wait_rows(0, FIRST_ROWS, "first frame after the self-test");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS over the first frame after the self-test");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run_sequence
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    watchdog_ns = watchdog_limit(test_name);
    note($sformatf("run %s, core period %0.3f ns", test_name, core_period));
    case (test_name)
      "frame":              run_frame();
      "virus":              run_virus();
      "bist":               run_bist();
      "registers":          run_registers();
      "windows":            run_windows();
      "resets":             run_resets();
      "stream":             run_stream();
      "span":               run_span();
      "fold":               run_fold();
      "ignored":            run_ignored();
      "assertion":          run_assertion();
      "bist_status":        run_bist_status();
      "zoom":               run_zoom();
      "acknowledge":        run_acknowledge();
      "unseen_acknowledge": run_unseen_acknowledge();
      "late_window":        run_late_window();
      "bist_lines":         run_bist_lines();
      default:              fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
