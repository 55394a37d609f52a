// ============================================================================
// fe_tb.sv
// Front-end testbench: sensor ring, sampler, calibration, values
// ============================================================================

`timescale 1ns/1ps

module fe_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_pix  = 1'b0;
  logic clk_core = 1'b0;

  always #6.734 clk_pix  = ~clk_pix;
  always #4.1665 clk_core = ~clk_core;

  logic core_reset_in_n = 1'b0;
  logic pix_reset_in_n  = 1'b0;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_pointer_n;
  logic pix_reset_seen_n;
  logic pix_reset_core_n;
  logic pix_reset_seen;
  logic pix_reset_event;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (core_reset_in_n),
    .test_mode   (1'b0),
    .rst_n       (rst_core_n)
  );

  reset_sync u_pix_reset_sync (
    .clk         (clk_pix),
    .rst_async_n (pix_reset_in_n & core_reset_in_n),
    .test_mode   (1'b0),
    .rst_n       (rst_pix_n)
  );

  reset_sync u_core_reset_to_pix_sync (
    .clk         (clk_pix),
    .rst_async_n (core_reset_in_n),
    .test_mode   (1'b0),
    .rst_n       (rst_pointer_n)
  );

  reset_sync u_pix_reset_to_core_sync (
    .clk         (clk_core),
    .rst_async_n (pix_reset_in_n),
    .test_mode   (1'b0),
    .rst_n       (pix_reset_core_n)
  );

  // the ring's core side is cleared on clk_core edges
  synchronizer u_pix_reset_event_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (pix_reset_core_n),
    .q     (pix_reset_seen_n)
  );

  // pulse when the pixel reset reaches the core domain
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pix_reset_seen  <= 1'b0;
      pix_reset_event <= 1'b0;
    end else begin
      pix_reset_seen  <= ~pix_reset_core_n;
      pix_reset_event <= ~pix_reset_core_n & ~pix_reset_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic        pix_valid = 1'b0;
  logic        pix_sof   = 1'b0;
  logic        pix_eol   = 1'b0;
  logic [29:0] pix_data  = '0;
  logic        pix_ready;

  logic        run        = 1'b0;
  logic        frame_done = 1'b0;
  logic [6:0]  base_row   = 7'd0;
  logic        overrun;
  logic        frame_error;
  logic        window_busy;

  logic        head_valid;
  logic        head_start;
  logic        head_parity;
  logic        next_valid;
  logic        next_start;
  logic        line_free;
  logic        pixel_read;
  logic [8:0]  pixel_read_x;
  logic [1:0][29:0] even_row_pixels;
  logic [1:0][29:0] odd_row_pixels;

  logic        sample_request;
  logic [5:0]  sample_row;
  logic [3:0]  sample_group;
  logic        sample_grant;

  logic        cal_reg_request = 1'b0;
  logic        cal_reg_write   = 1'b0;
  logic [11:0] cal_reg_index   = '0;
  logic [31:0] cal_reg_write_data = '0;
  logic        cal_reg_done;
  logic [31:0] cal_reg_read_data;
  logic        cal_block;
  logic [3:0]  cal_read_valid = '0;
  logic [3:0][8:0]  cal_read_address = '0;
  logic [3:0][63:0] cal_read_data;

  logic        value_write;
  logic [5:0]  value_write_row;
  logic [5:0]  value_write_column;
  logic [29:0] value_write_data;
  logic        value_write_done;
  logic [6:0]  window_rows_complete;
  logic [6:0]  window_rows_valid;
  logic [6:0]  rows_complete;
  logic [6:0]  rows_valid;
  logic [3:0]  val_read_valid = '0;
  logic [3:0][5:0]  val_read_row = '0;
  logic [3:0][5:0]  val_read_column = '0;
  logic [3:0][31:0] val_read_data;

  logic [3:0]  sensor_bist_fail;
  logic [3:0]  calib_bist_fail;
  logic [3:0]  value_bist_fail;
  logic [2:0]  bist_enable  = '0;
  logic        bist_write   = 1'b0;
  logic        bist_read    = 1'b0;
  logic [8:0]  bist_address = '0;
  logic        bist_value   = 1'b0;
  logic        bist_clear   = 1'b0;

  sensor_ring u_sensor_ring (
    .clock_gate_test (1'b0),
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .rst_pointer_n   (rst_pointer_n),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_eol         (pix_eol),
    .pix_data        (pix_data),
    .pix_ready       (pix_ready),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ring_clear      (~pix_reset_seen_n),
    .overrun         (overrun),
    .head_valid      (head_valid),
    .head_start      (head_start),
    .head_parity     (head_parity),
    .next_valid      (next_valid),
    .next_start      (next_start),
    .line_free       (line_free),
    .pixel_read      (pixel_read),
    .pixel_read_x    (pixel_read_x),
    .even_row_pixels (even_row_pixels),
    .odd_row_pixels  (odd_row_pixels),
    .bist_enable     (bist_enable[0]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_value      (bist_value),
    .bist_clear      (bist_clear),
    .bist_fail       (sensor_bist_fail)
  );

  sampler u_sampler (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .clock_gate_test      (1'b0),
    .run                  (run),
    .frame_done           (frame_done),
    .base_row             (base_row),
    .pix_reset_event      (pix_reset_event),
    .frame_error          (frame_error),
    .window_busy          (window_busy),
    .head_valid           (head_valid),
    .head_start           (head_start),
    .head_parity          (head_parity),
    .next_valid           (next_valid),
    .next_start           (next_start),
    .line_free            (line_free),
    .pixel_read           (pixel_read),
    .pixel_read_x         (pixel_read_x),
    .even_row_pixels      (even_row_pixels),
    .odd_row_pixels       (odd_row_pixels),
    .sample_request       (sample_request),
    .sample_row           (sample_row),
    .sample_group         (sample_group),
    .sample_grant         (sample_grant),
    .cal_read_data        (cal_read_data),
    .value_write          (value_write),
    .value_write_row      (value_write_row),
    .value_write_column   (value_write_column),
    .value_write_data     (value_write_data),
    .value_write_done     (value_write_done),
    .window_rows_complete (window_rows_complete),
    .window_rows_valid    (window_rows_valid)
  );

  calib_store u_calib_store (
    .clock_gate_test    (1'b0),
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .cal_reg_request    (cal_reg_request),
    .cal_reg_write      (cal_reg_write),
    .cal_reg_index      (cal_reg_index),
    .cal_reg_write_data (cal_reg_write_data),
    .cal_reg_done       (cal_reg_done),
    .cal_reg_read_data  (cal_reg_read_data),
    .sample_request     (sample_request),
    .sample_row         (sample_row),
    .sample_group       (sample_group),
    .sample_grant       (sample_grant),
    .cal_block          (cal_block),
    .cal_read_valid     (cal_read_valid),
    .cal_read_address   (cal_read_address),
    .cal_read_data      (cal_read_data),
    .bist_enable        (bist_enable[1]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .bist_clear         (bist_clear),
    .bist_fail          (calib_bist_fail)
  );

  value_ring u_value_ring (
    .clock_gate_test      (1'b0),
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .val_read_valid       (val_read_valid),
    .val_read_row         (val_read_row),
    .val_read_column      (val_read_column),
    .val_read_data        (val_read_data),
    .value_write          (value_write),
    .value_write_row      (value_write_row),
    .value_write_column   (value_write_column),
    .value_write_data     (value_write_data),
    .value_write_done     (value_write_done),
    .window_rows_complete (window_rows_complete),
    .window_rows_valid    (window_rows_valid),
    .rows_complete        (rows_complete),
    .rows_valid           (rows_valid),
    .bist_enable          (bist_enable[2]),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_address         (bist_address),
    .bist_value           (bist_value),
    .bist_clear           (bist_clear),
    .bist_fail            (value_bist_fail)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  int overrun_count     = 0;
  int frame_error_count = 0;

  always @(posedge clk_core) begin
    if (overrun) begin
      overrun_count++;
    end
    if (frame_error) begin
      frame_error_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Sensor ring write enables
  // --------------------------------------------------------------------------

  // A bank's macro sees its write enable only in the pixel cycle after the
  // ring wrote that bank, and never through dropped lines, columns past 511
  // or idle cycles. The enable is taken at the rising edge, since a pixel
  // reset can clear it in the middle of a cycle.
  int ring_enable_errors = 0;
  int ring_writes        = 0;
  int ring_quiet_cycles  = 0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_ring_enable
    logic written = 1'b0;

    always @(posedge clk_pix) begin
      written = u_sensor_ring.bank_write[bank];
    end

    always @(negedge clk_pix) begin
      if (u_sensor_ring.g_bank[bank].u_bank.u_macro.A_MEN != written) begin
        ring_enable_errors++;
        if (ring_enable_errors <= 5) begin
          $display("FAIL bank %0d write enable %b after bank_write %b at %0t", bank,
                   u_sensor_ring.g_bank[bank].u_bank.u_macro.A_MEN, written, $time);
        end
      end
      if (written) begin
        ring_writes++;
      end else begin
        ring_quiet_cycles++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference data
  // --------------------------------------------------------------------------

  logic [31:0] calibration [4096];
  logic [29:0] image [2][512][512];

  function automatic int saturate(input logic [9:0] field);
    int value;
    value = $signed(field);
    if (value < -256) begin
      return -256;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  function automatic int pixel(input int window, input int x, input int y, input int channel);
    return int'((image[window][y][x] >> (10 * channel)) & 30'h3ff);
  endfunction

  // core value of specification 4.1
  function automatic logic [29:0] expected_core(input int window, input int row, input int column);
    logic [31:0] entry;
    int x;
    int y;
    int x0;
    int y0;
    int fx;
    int fy;
    int gain;
    longint top;
    longint bottom;
    longint mixed;
    longint value;
    logic [29:0] result;
    entry = calibration[64 * row + column];
    x = 64 * (8 * column + 4 * (row % 2) + 2) + saturate(entry[9:0]);
    y = 64 * (7 * row + 35) + saturate(entry[19:10]);
    gain = int'(entry[31:20]);
    x0 = x >>> 6;
    y0 = y >>> 6;
    fx = x & 63;
    fy = y & 63;
    result = '0;
    if (x0 < 0 || x0 > 510) begin
      return result;
    end
    for (int channel = 0; channel < 3; channel++) begin
      top = pixel(window, x0, y0, channel) * (64 - fx) + pixel(window, x0 + 1, y0, channel) * fx;
      bottom = pixel(window, x0, y0 + 1, channel) * (64 - fx) + pixel(window, x0 + 1, y0 + 1, channel) * fx;
      mixed = top * (64 - fy) + bottom * fy;
      value = (mixed * gain + 64'd2097152) >>> 22;
      if (value > 1023) begin
        value = 1023;
      end
      result[10 * channel +: 10] = value[9:0];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Stand-ins for the register block and the locator
  // --------------------------------------------------------------------------

  task automatic calibration_write(input int index, input logic [31:0] data);
    @(negedge clk_core);
    cal_reg_request    = 1'b1;
    cal_reg_write      = 1'b1;
    cal_reg_index      = 12'(index);
    cal_reg_write_data = data;
    do begin
      @(negedge clk_core);
    end while (!cal_reg_done);
    cal_reg_request = 1'b0;
  endtask

  task automatic calibration_read(input int index, output logic [31:0] data);
    @(negedge clk_core);
    cal_reg_request = 1'b1;
    cal_reg_write   = 1'b0;
    cal_reg_index   = 12'(index);
    do begin
      @(negedge clk_core);
    end while (!cal_reg_done);
    data = cal_reg_read_data;
    cal_reg_request = 1'b0;
  endtask

  // Random locator reads on both memories keep the banks contended while the
  // sampler works. Calibration reads respect cal_block.
  bit locator_noise = 1'b0;
  bit checking      = 1'b0;

  always @(negedge clk_core) begin
    if (locator_noise && !checking) begin
      for (int bank = 0; bank < 4; bank++) begin
        cal_read_valid[bank]   = !cal_block && ($urandom_range(0, 3) == 0);
        cal_read_address[bank] = 9'($urandom_range(0, 511));
        val_read_valid[bank]   = $urandom_range(0, 2) == 0;
        val_read_row[bank]     = 6'($urandom_range(0, 63));
        val_read_column[bank]  = 6'($urandom_range(0, 63));
      end
    end else if (!checking) begin
      cal_read_valid = '0;
      val_read_valid = '0;
    end
  end

  // a locator that ignores cal_block would break the contract
  always @(posedge clk_core) begin
    if (cal_block && cal_read_valid != 4'd0) begin
      failed++;
      $display("FAIL calibration read during cal_block at %0t", $time);
    end
  end

  // the sampler's write credits must keep the value queue from overflowing
  always @(posedge clk_core) begin
    if (rst_core_n && value_write && u_value_ring.queue_valid[u_value_ring.queue_tail]) begin
      failed++;
      $display("FAIL value write into a full queue at %0t", $time);
    end
  end

  // register reads of loaded entries in the background, against the sampler
  bit register_noise = 1'b0;
  int register_reads = 0;
  int register_bad   = 0;

  always begin
    @(negedge clk_core);
    if (register_noise) begin
      int index;
      logic [31:0] data;
      index = $urandom_range(0, 12 * 64 - 1);
      calibration_read(index, data);
      if (data != calibration[index]) begin
        register_bad++;
      end
      register_reads++;
      repeat ($urandom_range(0, 20)) @(negedge clk_core);
    end
  end

  task automatic value_read(input int row, input int column, output logic [31:0] data);
    int bank;
    bank = 2 * (row % 2) + (column % 2);
    @(negedge clk_core);
    val_read_valid              = '0;
    val_read_valid[bank]        = 1'b1;
    val_read_row[bank]          = 6'(row);
    val_read_column[bank]       = 6'(column);
    @(negedge clk_core);
    val_read_valid = '0;
    @(negedge clk_core);
    @(negedge clk_core);
    data = val_read_data[bank];
  endtask

  task automatic check_rows(input int window, input int first_row, input int last_row, input int valid_rows, input string name);
    logic [31:0] data;
    logic [31:0] expected;
    int mismatches;
    int nonzero;
    mismatches = 0;
    nonzero = 0;
    checking = 1'b1;
    for (int row = first_row; row <= last_row; row++) begin
      for (int column = 0; column < 64; column++) begin
        value_read(row, column, data);
        expected = row < valid_rows ? {2'b00, expected_core(window, row, column)} : 32'd0;
        if (expected != 32'd0) begin
          nonzero++;
        end
        if (data !== expected) begin
          if (mismatches < 8) begin
            $display("  core (%0d, %0d): read %h, expected %h", row, column, data, expected);
          end
          mismatches++;
        end
      end
    end
    checking = 1'b0;
    $display("  %s: %0d cores, %0d nonzero, %0d mismatches", name, (last_row - first_row + 1) * 64, nonzero, mismatches);
    check(mismatches == 0, name);
  endtask

  // --------------------------------------------------------------------------
  // Pixel source
  // --------------------------------------------------------------------------

  int gap_percent = 30;
  int lines_sent  = 0;

  // Waits for pix_ready unless told to ignore it, then sends one line.
  task automatic send_line(input int window, input int y, input bit start, input bit ignore_ready);
    if (!ignore_ready) begin
      @(negedge clk_pix);
      while (!pix_ready) begin
        @(negedge clk_pix);
      end
    end else begin
      @(negedge clk_pix);
    end
    for (int x = 0; x < 512; x++) begin
      while ($urandom_range(0, 99) < gap_percent && x != 0) begin
        pix_valid = 1'b0;
        @(negedge clk_pix);
      end
      pix_valid = 1'b1;
      pix_sof   = start && x == 0;
      pix_eol   = x == 511;
      pix_data  = image[window][y][x];
      @(negedge clk_pix);
    end
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    lines_sent = start ? 1 : lines_sent + 1;
  endtask

  // random pixels sent against pix_ready, to be dropped
  task automatic send_stray_line;
    @(negedge clk_pix);
    for (int x = 0; x < 512; x++) begin
      pix_valid = 1'b1;
      pix_sof   = 1'b0;
      pix_eol   = x == 511;
      pix_data  = 30'($urandom);
      @(negedge clk_pix);
    end
    pix_valid = 1'b0;
    pix_eol   = 1'b0;
  endtask

  task automatic wait_rows(input int rows, input int limit, input string name);
    int cycles;
    cycles = 0;
    while (rows_complete != 7'(rows) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    check(rows_complete == 7'(rows), name);
  endtask

  task automatic pulse_frame_done;
    @(negedge clk_core);
    frame_done = 1'b1;
    @(negedge clk_core);
    frame_done = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // BIST ports
  // --------------------------------------------------------------------------

  function automatic logic [3:0] bist_fail_of(input int unit);
    case (unit)
      0: return sensor_bist_fail;
      1: return calib_bist_fail;
      default: return value_bist_fail;
    endcase
  endfunction

  // writes a value everywhere, reads it back, then reads expecting its inverse
  task automatic bist_pass(input int unit, input logic value);
    @(negedge clk_core);
    bist_enable[unit] = 1'b1;
    for (int address = 0; address < 512; address++) begin
      bist_write   = 1'b1;
      bist_address = 9'(address);
      bist_value   = value;
      @(negedge clk_core);
    end
    bist_write = 1'b0;
    for (int address = 0; address < 512; address++) begin
      bist_read    = 1'b1;
      bist_address = 9'(address);
      bist_value   = value;
      @(negedge clk_core);
    end
    bist_read = 1'b0;
    repeat (5) @(negedge clk_core);
    check(bist_fail_of(unit) == 4'd0, $sformatf("BIST of unit %0d reads back %0d", unit, value));
    bist_read    = 1'b1;
    bist_address = 9'd7;
    bist_value   = ~value;
    @(negedge clk_core);
    bist_read = 1'b0;
    repeat (5) @(negedge clk_core);
    check(bist_fail_of(unit) == 4'hf, $sformatf("BIST of unit %0d flags a wrong word", unit));
    bist_clear = 1'b1;
    @(negedge clk_core);
    bist_clear = 1'b0;
    @(negedge clk_core);
    check(bist_fail_of(unit) == 4'd0, $sformatf("BIST of unit %0d clears", unit));
    bist_enable[unit] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Row count monitor
  // --------------------------------------------------------------------------

  // Row r may count as complete only once line 7 r + 39 has been sent, since
  // finishing line 7 r + 38 needs the line below it.
  int early_rows = 0;
  logic [6:0] rows_complete_seen = '0;

  always @(posedge clk_core) begin
    if (rows_complete != rows_complete_seen && rows_complete != 7'd0 && rows_complete != 7'd64) begin
      if (lines_sent < 7 * int'(rows_complete) + 33) begin
        early_rows++;
        $display("FAIL row %0d complete after %0d lines", rows_complete - 1, lines_sent);
      end
    end
    rows_complete_seen <= rows_complete;
  end

  // longest stretch of sampling on one line, in core cycles
  int visit_cycles = 0;
  int visit_cycles_most = 0;

  always @(posedge clk_core) begin
    if (u_sampler.state == 3'd3) begin
      visit_cycles++;
    end else if (u_sampler.state == 3'd2 && visit_cycles != 0) begin
      if (visit_cycles > visit_cycles_most) begin
        visit_cycles_most = visit_cycles;
      end
      visit_cycles = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    int errors_before;
    int overruns_before;
    bit ready_fell;

    for (int window = 0; window < 2; window++) begin
      for (int y = 0; y < 512; y++) begin
        for (int x = 0; x < 512; x++) begin
          image[window][y][x] = 30'($urandom);
        end
      end
    end

    // offsets across the whole field, so saturation and both borders occur
    for (int index = 0; index < 4096; index++) begin
      logic [9:0]  dx;
      logic [9:0]  dy;
      logic [11:0] gain;
      dx = 10'($urandom_range(0, 1023));
      dy = 10'($urandom_range(0, 1023));
      if ($urandom_range(0, 3) != 0) begin
        dx = 10'($urandom_range(0, 511) - 256);
        dy = 10'($urandom_range(0, 511) - 256);
      end
      case ($urandom_range(0, 7))
        0: gain = 12'd0;
        1: gain = 12'd4095;
        default: gain = 12'($urandom_range(512, 2047));
      endcase
      calibration[index] = {gain, dy, dx};
    end

    repeat (5) @(posedge clk_core);
    core_reset_in_n = 1'b1;
    pix_reset_in_n  = 1'b1;
    repeat (10) @(posedge clk_core);

    check(pix_ready == 1'b1, "pix_ready after reset");
    check(rows_complete == 7'd0 && rows_valid == 7'd0, "row counts after reset");

    for (int unit = 0; unit < 3; unit++) begin
      bist_pass(unit, 1'b1);
      bist_pass(unit, 1'b0);
    end

    // calibration of the first twelve lattice rows
    for (int index = 0; index < 12 * 64; index++) begin
      calibration_write(index, calibration[index]);
    end
    calibration_read(5, data);
    check(data == calibration[5], "calibration read back");

    // window 0: lines 0 to 67 complete rows 0 to 4
    run = 1'b1;
    locator_noise = 1'b1;
    register_noise = 1'b1;
    for (int y = 0; y <= 67; y++) begin
      send_line(0, y, y == 0, 1'b0);
    end
    wait_rows(5, 20000, "window 0 rows complete after line 67");
    register_noise = 1'b0;
    repeat (50) @(posedge clk_core);
    check(register_reads > 100 && register_bad == 0, $sformatf("%0d register reads beside the sampler", register_reads));
    repeat (200) @(posedge clk_core);
    check(rows_complete == 7'd5 && rows_valid == 7'd5, "window 0 holds at five rows");
    check(window_busy == 1'b1, "window 0 busy");
    check_rows(0, 0, 5, 5, "window 0 core values, row 5 reads zero");
    check(overrun_count == 0 && frame_error_count == 0, "window 0 no errors");

    // early pix_sof: window 1 starts at line 68 of window 0
    errors_before = frame_error_count;
    send_line(1, 0, 1'b1, 1'b0);
    repeat (100) @(posedge clk_core);
    check(frame_error_count == errors_before + 1, "early pix_sof sets frame error");
    check(rows_complete == 7'd64 && rows_valid == 7'd5, "early end row counts 64 and 5");
    check(window_busy == 1'b0, "early end leaves window idle");
    check_rows(0, 3, 6, 5, "early end keeps sampled rows, later rows zero");

    // window 1 waits for frame_done, so the ring fills and pix_ready falls
    ready_fell = 1'b0;
    for (int y = 1; y <= 3; y++) begin
      send_line(1, y, 1'b0, 1'b0);
    end
    repeat (10) @(posedge clk_pix);
    check(pix_ready == 1'b0, "pix_ready low with four lines held");

    // a stray line sent against pix_ready is dropped and flagged
    overruns_before = overrun_count;
    send_stray_line;
    repeat (20) @(posedge clk_core);
    check(overrun_count == overruns_before + 1, "overrun on a line sent while not ready");

    pulse_frame_done;
    repeat (4) @(posedge clk_core);
    check(rows_complete == 7'd0 && rows_valid == 7'd0, "frame_done releases the rows");
    for (int y = 4; y <= 46; y++) begin
      send_line(1, y, 1'b0, 1'b0);
    end
    wait_rows(2, 20000, "window 1 rows complete after line 46");
    check_rows(1, 0, 2, 2, "window 1 core values after a stray line");

    // pixel reset in the middle of window 1
    errors_before = frame_error_count;
    pix_reset_in_n = 1'b0;
    repeat (60) @(posedge clk_core);
    check(pix_ready == 1'b0, "pix_ready low in pixel reset");
    pix_reset_in_n = 1'b1;
    repeat (40) @(posedge clk_core);
    check(frame_error_count == errors_before + 1, "pixel reset sets frame error");
    check(rows_complete == 7'd64 && rows_valid == 7'd2, "pixel reset row counts 64 and 2");
    check_rows(1, 1, 2, 2, "rows kept after pixel reset");

    // next window after frame_done, with the span rule holding row 24
    pulse_frame_done;
    for (int index = 12 * 64; index < 26 * 64; index++) begin
      calibration_write(index, calibration[index]);
    end
    // line 199 opens row 24, which needs base_row 1, and closes row 23
    base_row = 7'd0;
    for (int y = 0; y <= 202; y++) begin
      send_line(0, y, y == 0, 1'b0);
    end
    repeat (2000) @(posedge clk_core);
    check(rows_complete == 7'd23, "span rule holds the sampler at line 199");
    check(pix_ready == 1'b0, "span rule stalls the pixel source");

    // a stray line there is dropped without shifting the lines after it
    send_stray_line;
    repeat (20) @(posedge clk_core);
    check(overrun_count == overruns_before + 2, "overrun on a stray line at line 203");
    base_row = 7'd2;
    for (int y = 203; y <= 207; y++) begin
      send_line(0, y, 1'b0, 1'b0);
    end
    wait_rows(25, 20000, "row 24 completes once base_row moves");
    check_rows(0, 20, 24, 25, "core values of rows 20 to 24");
    check(overrun_count == overruns_before + 2 && frame_error_count == errors_before + 1, "no further overrun or frame error");

    // The output frame ends before the window: the rows are released at
    // once and the rest of the window passes without sampling.
    base_row = 7'd0;
    pulse_frame_done;
    repeat (4) @(posedge clk_core);
    check(rows_complete == 7'd0 && rows_valid == 7'd0, "frame_done in a window releases its rows");
    gap_percent = 0;
    for (int y = 208; y < 512; y++) begin
      send_line(0, y, 1'b0, 1'b0);
    end
    repeat (100) @(posedge clk_core);
    check(window_busy == 1'b0 && rows_complete == 7'd0, "window ends after line 511");
    check(frame_error_count == errors_before + 1, "a full window sets no frame error");

    // a full window then runs from a new pix_sof without waiting
    gap_percent = 20;
    for (int y = 0; y <= 46; y++) begin
      send_line(1, y, y == 0, 1'b0);
    end
    wait_rows(2, 20000, "next window after a full one");
    check_rows(1, 0, 2, 2, "core values of the next window");

    // run cleared: the window still finishes, the next lines are discarded
    run = 1'b0;
    pulse_frame_done;
    gap_percent = 0;
    for (int y = 47; y < 512; y++) begin
      send_line(1, y, 1'b0, 1'b0);
    end
    for (int y = 0; y < 8; y++) begin
      send_line(0, y, y == 0, 1'b0);
    end
    repeat (100) @(posedge clk_core);
    check(window_busy == 1'b0 && pix_ready == 1'b1, "lines pass without run");
    check(overrun_count == overruns_before + 2, "no overrun without run");

    // core reset in a window: lines are dropped until the next pix_sof
    run = 1'b1;
    gap_percent = 20;
    send_line(0, 0, 1'b1, 1'b0);
    send_line(0, 1, 1'b0, 1'b0);
    core_reset_in_n = 1'b0;
    repeat (3) @(posedge clk_core);
    check(pix_ready == 1'b0, "pix_ready low in core reset");
    repeat (60) @(posedge clk_core);
    core_reset_in_n = 1'b1;
    repeat (10) @(posedge clk_core);
    check(rows_complete == 7'd0 && window_busy == 1'b0, "core reset clears the window");
    overruns_before = overrun_count;
    for (int y = 2; y < 6; y++) begin
      send_line(0, y, 1'b0, 1'b0);
    end
    repeat (100) @(posedge clk_core);
    check(window_busy == 1'b0 && overrun_count == overruns_before, "lines before pix_sof are dropped quietly");
    for (int y = 0; y <= 39; y++) begin
      send_line(0, y, y == 0, 1'b0);
    end
    wait_rows(1, 20000, "first window after a core reset");
    check_rows(0, 0, 1, 1, "core values after a core reset");

    // Resets from 0 to 150 ns after a line end, across both pointer
    // crossings. After each the ring must hold exactly what is sent again.
    gap_percent = 0;
    for (int step = 0; step < 24; step++) begin
      bit pixel_side;
      bit ready_after_three;
      bit ready_after_four;
      int mismatches;
      logic [31:0] data;
      pixel_side = step % 3 != 2;
      for (int y = 0; y < 3; y++) begin
        send_line(0, y, y == 0, 1'b0);
      end
      #(step * 6.3);
      if (pixel_side) begin
        pix_reset_in_n = 1'b0;
      end else begin
        core_reset_in_n = 1'b0;
      end
      repeat (50) @(posedge clk_core);
      pix_reset_in_n  = 1'b1;
      core_reset_in_n = 1'b1;
      repeat (20) @(posedge clk_core);
      ready_after_three = 1'b1;
      ready_after_four  = 1'b1;
      if (pixel_side) begin
        // the window ended early, so the next one waits for frame_done
        for (int y = 0; y < 4; y++) begin
          send_line(1, y, y == 0, 1'b0);
          repeat (20) @(posedge clk_core);
          if (y == 2) begin
            ready_after_three = pix_ready;
          end
          if (y == 3) begin
            ready_after_four = pix_ready;
          end
        end
        pulse_frame_done;
      end else begin
        for (int y = 0; y < 4; y++) begin
          send_line(1, y, y == 0, 1'b0);
        end
        ready_after_four = 1'b0;
      end
      for (int y = 4; y <= 39; y++) begin
        send_line(1, y, 1'b0, 1'b0);
      end
      wait_rows(1, 20000, $sformatf("row 0 after reset step %0d", step));
      mismatches = 0;
      checking = 1'b1;
      for (int column = 0; column < 64; column++) begin
        value_read(0, column, data);
        if (data !== {2'b00, expected_core(1, 0, column)}) begin
          mismatches++;
        end
      end
      checking = 1'b0;
      check(mismatches == 0 && ready_after_three && !ready_after_four,
            $sformatf("ring after %s reset at step %0d", pixel_side ? "pixel" : "core", step));
      pix_reset_in_n = 1'b0;
      repeat (50) @(posedge clk_core);
      pix_reset_in_n = 1'b1;
      repeat (20) @(posedge clk_core);
      pulse_frame_done;
    end

    // Pixel resets a few cycles after a calibration grant, so that the end
    // of the window meets a calibration read in flight.
    gap_percent = 10;
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          for (int y = 0; y <= 33; y++) begin
            send_line(0, y, y == 0, 1'b0);
          end
        end
        begin
          do begin
            @(posedge clk_core);
          end while (!(u_sampler.sample_grant && u_sampler.pass_active));
          repeat (delay) @(posedge clk_core);
          #1;
          pix_reset_in_n = 1'b0;
          repeat (50) @(posedge clk_core);
          pix_reset_in_n = 1'b1;
        end
      join
      repeat (100) @(posedge clk_core);
      check(window_busy == 1'b0 && rows_complete == 7'd64, $sformatf("window ends at a reset %0d cycles after a grant", delay));
      pulse_frame_done;
    end
    // Core reset while the sampler works on a group: registers that are read
    // only after a load must still be clear right after the reset.
    gap_percent = 10;
    fork
      begin
        for (int y = 0; y <= 39; y++) begin
          send_line(0, y, y == 0, 1'b0);
        end
      end
      begin
        int cycles;
        logic [3:0] column_before;
        logic       pick_before;
        cycles = 0;
        do begin
          @(negedge clk_core);
          cycles++;
        end while (!(u_sampler.pick_valid && u_sampler.group_column != 4'd0) && cycles < 200000);
        column_before = u_sampler.group_column;
        pick_before   = u_sampler.pick_valid;
        core_reset_in_n = 1'b0;
        #1;
        check(pick_before && column_before != 4'd0, "sampler busy on a group when the core reset comes");
        check(!u_sampler.pick_valid, "pick_valid clear right after the core reset");
        check(u_sampler.group_column == 4'd0, "group_column clear right after the core reset");
        repeat (60) @(posedge clk_core);
        core_reset_in_n = 1'b1;
      end
    join
    repeat (100) @(posedge clk_core);
    pix_reset_in_n = 1'b0;
    repeat (50) @(posedge clk_core);
    pix_reset_in_n = 1'b1;
    repeat (20) @(posedge clk_core);

    check(ring_enable_errors == 0 && ring_writes > 100000 && ring_quiet_cycles > 100000,
          $sformatf("ring write enables follow the writes: %0d errors, %0d writes, %0d quiet bank cycles",
                    ring_enable_errors, ring_writes, ring_quiet_cycles));
    check(early_rows == 0, "no row complete before its last line");

    $display("  longest sampling of one line: %0d core cycles", visit_cycles_most);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
