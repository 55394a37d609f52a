// ============================================================================
// dewarp.sv
// Fiber-bundle image dewarper, top level
// ============================================================================

module dewarp (
  // pixel input
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [29:0] pix_data,
  output logic        pix_ready,

  // output stream
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [29:0] out_data,
  input  logic        out_ready,

  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // register port
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic pix_clock;
  logic reg_clock;
  logic clock_gate_test;

  // clk_core shifts every scan chain in test mode
  clock_mux u_pix_clock_mux (
    .clk_functional (clk_pix),
    .clk_test       (clk_core),
    .select         (test_mode),
    .clk_out        (pix_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk_functional (clk_reg),
    .clk_test       (clk_core),
    .select         (test_mode),
    .clk_out        (reg_clock)
  );

  assign clock_gate_test = test_mode | scan_en;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic pix_reset_n;
  logic reg_reset_n;
  logic core_reset_pix_n;
  logic pix_reset_core_n;
  logic core_reset_reg_n;
  logic reg_reset_core_n;
  logic rst_pix_domain_n;
  logic rst_reg_domain_n;

  // own domain
  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_pix_reset_sync (
    .clk         (pix_clock),
    .rst_async_n (rst_pix_n),
    .test_mode   (test_mode),
    .rst_n       (pix_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (reg_clock),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n       (reg_reset_n)
  );

  // other side of each crossing
  reset_sync u_core_reset_to_pix_sync (
    .clk         (pix_clock),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_pix_n)
  );

  reset_sync u_pix_reset_to_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_pix_n),
    .test_mode   (test_mode),
    .rst_n       (pix_reset_core_n)
  );

  reset_sync u_core_reset_to_reg_sync (
    .clk         (reg_clock),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_reg_n)
  );

  reset_sync u_reg_reset_to_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n       (reg_reset_core_n)
  );

  assign rst_pix_domain_n = pix_reset_n & core_reset_pix_n;
  assign rst_reg_domain_n = reg_reset_n & core_reset_reg_n;

  // pixel and register resets on the core side
  logic pix_reset_seen_n;
  logic pix_reset_seen_last_n;
  logic pix_reset_event;
  logic reg_reset_seen_n;
  logic ring_clear;
  logic command_clear;

  // The pixel and register resets assert asynchronously even on the core side,
  // so their levels pass a synchronizer, and the core registers of the ring and
  // the register port are cleared synchronously from them. Their only
  // asynchronous reset is the core reset.
  synchronizer u_pix_reset_event_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (pix_reset_core_n),
    .q     (pix_reset_seen_n)
  );

  synchronizer u_reg_reset_event_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (reg_reset_core_n),
    .q     (reg_reset_seen_n)
  );

  assign ring_clear    = ~pix_reset_seen_n;
  assign command_clear = ~reg_reset_seen_n;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pix_reset_seen_last_n <= 1'b0;
      pix_reset_event       <= 1'b0;
    end else begin
      pix_reset_seen_last_n <= pix_reset_seen_n;
      pix_reset_event       <= pix_reset_seen_last_n & ~pix_reset_seen_n;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        command_valid;
  logic        command_write;
  logic [13:0] command_address;
  logic [31:0] command_write_data;
  logic        command_ready;
  logic        response_valid;
  logic [31:0] response_read_data;

  logic        run;
  logic        cache_off;
  logic [15:0] lens_cu;
  logic [15:0] lens_cv;
  logic [23:0] lens_k0;
  logic [23:0] lens_k1;
  logic [23:0] lens_k2;
  logic [29:0] border_color;

  logic        cal_reg_request;
  logic        cal_reg_write;
  logic [11:0] cal_reg_index;
  logic [31:0] cal_reg_write_data;
  logic        cal_reg_done;
  logic [31:0] cal_reg_read_data;

  logic        overrun;
  logic        frame_error;
  logic        span_error;
  logic        step_error;
  logic        window_busy;
  logic        window_taken;
  logic        frame_busy;
  logic        frame_done;

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] macro_pass;
  logic [15:0] macro_fail;
  logic        invalidate_tiles;
  logic [3:0]  bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_value;
  logic        bist_clear;
  logic [15:0] bist_fail;

  reg_port u_reg_port (
    .clock_gate_test    (clock_gate_test),
    .clk_reg            (reg_clock),
    .rst_reg_n          (rst_reg_domain_n),
    .rst_bus_n          (reg_reset_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .command_clear      (command_clear),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_ready      (command_ready),
    .response_valid     (response_valid),
    .response_read_data (response_read_data)
  );

  regs u_regs (
    .clock_gate_test    (clock_gate_test),
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_ready      (command_ready),
    .response_valid     (response_valid),
    .response_read_data (response_read_data),
    .run                (run),
    .cache_off          (cache_off),
    .lens_cu            (lens_cu),
    .lens_cv            (lens_cv),
    .lens_k0            (lens_k0),
    .lens_k1            (lens_k1),
    .lens_k2            (lens_k2),
    .border_color       (border_color),
    .cal_reg_request    (cal_reg_request),
    .cal_reg_write      (cal_reg_write),
    .cal_reg_index      (cal_reg_index),
    .cal_reg_write_data (cal_reg_write_data),
    .cal_reg_done       (cal_reg_done),
    .cal_reg_read_data  (cal_reg_read_data),
    .overrun            (overrun),
    .span_error         (span_error),
    .frame_error        (frame_error),
    .step_error         (step_error),
    .window_busy        (window_busy),
    .frame_busy         (frame_busy),
    .frame_done         (frame_done),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_busy          (bist_busy),
    .macro_pass         (macro_pass),
    .macro_fail         (macro_fail)
  );

  mbist u_mbist (
    .clock_gate_test  (clock_gate_test),
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .start            (bist_start),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_value       (bist_value),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .macro_pass       (macro_pass),
    .macro_fail       (macro_fail),
    .invalidate_tiles (invalidate_tiles)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic             head_valid;
  logic             head_start;
  logic             head_parity;
  logic             next_valid;
  logic             next_start;
  logic             line_free;
  logic             pixel_read;
  logic [8:0]       pixel_read_x;
  logic [1:0][29:0] even_row_pixels;
  logic [1:0][29:0] odd_row_pixels;

  logic             sample_request;
  logic [5:0]       sample_row;
  logic [3:0]       sample_group;
  logic             sample_grant;

  logic             value_write;
  logic [5:0]       value_write_row;
  logic [5:0]       value_write_column;
  logic [29:0]      value_write_data;
  logic             value_write_done;
  logic [6:0]       window_rows_complete;
  logic [6:0]       window_rows_valid;

  logic             cal_block;
  logic [3:0]       cal_read_valid;
  logic [3:0][8:0]  cal_read_address;
  logic [3:0][63:0] cal_read_data;
  logic [3:0]       val_read_valid;
  logic [3:0][5:0]  val_read_row;
  logic [3:0][5:0]  val_read_column;
  logic [3:0][31:0] val_read_data;
  logic [6:0]       rows_complete;
  logic [6:0]       rows_valid;
  logic [6:0]       base_row;

  sensor_ring u_sensor_ring (
    .clock_gate_test (clock_gate_test),
    .clk_pix         (pix_clock),
    .rst_pix_n       (rst_pix_domain_n),
    .rst_pointer_n   (core_reset_pix_n),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_eol         (pix_eol),
    .pix_data        (pix_data),
    .pix_ready       (pix_ready),
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .ring_clear      (ring_clear),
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
    .bist_fail       (bist_fail[3:0])
  );

  // no window starts during the self-test, so its lines are freed unused
  logic window_run;

  assign window_run = run & ~bist_busy;

  sampler u_sampler (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .clock_gate_test      (clock_gate_test),
    .run                  (window_run),
    .frame_done           (frame_done),
    .base_row             (base_row),
    .pix_reset_event      (pix_reset_event),
    .border_color         (border_color),
    .frame_error          (frame_error),
    .window_busy          (window_busy),
    .window_taken         (window_taken),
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
    .clock_gate_test    (clock_gate_test),
    .clk                (clk_core),
    .rst_n              (core_reset_n),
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
    .bist_fail          (bist_fail[7:4])
  );

  value_ring u_value_ring (
    .clock_gate_test      (clock_gate_test),
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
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
    .bist_fail            (bist_fail[11:8])
  );

  // ==========================================================================
  // Locator
  // ==========================================================================

  logic        fill_valid;
  logic        fill_ready;
  logic [4:0]  fill_tile_x;
  logic [4:0]  fill_tile_y;
  logic [3:0]  fill_slot;
  logic        quad_valid;
  logic        quad_ready;
  logic        quad_beat;
  logic [3:0]  quad_slot;
  logic [3:0]  quad_index;
  logic [59:0] quad_data;
  logic        fill_done;
  logic        fill_partial;

  locator u_locator (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .clock_gate_test  (clock_gate_test),
    .border_color     (border_color),
    .cal_block        (cal_block),
    .cal_read_valid   (cal_read_valid),
    .cal_read_address (cal_read_address),
    .cal_read_data    (cal_read_data),
    .val_read_valid   (val_read_valid),
    .val_read_row     (val_read_row),
    .val_read_column  (val_read_column),
    .val_read_data    (val_read_data),
    .rows_complete    (rows_complete),
    .rows_valid       (rows_valid),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_tile_x      (fill_tile_x),
    .fill_tile_y      (fill_tile_y),
    .fill_slot        (fill_slot),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_beat        (quad_beat),
    .quad_slot        (quad_slot),
    .quad_index       (quad_index),
    .quad_data        (quad_data),
    .fill_done        (fill_done),
    .fill_partial     (fill_partial),
    .base_row         (base_row),
    .span_error       (span_error),
    .step_error       (step_error)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  logic             frame_start;
  logic             lookup_valid;
  logic             lookup_inside;
  logic             lookup_row_end;
  logic [7:0]       lookup_column;
  logic [7:0]       lookup_row;
  logic             read_allow;
  logic             lookup_done;
  logic [3:0][29:0] bank_sample;

  tile_cache u_tile_cache (
    .clock_gate_test  (clock_gate_test),
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .cache_off        (cache_off),
    .invalidate_tiles (invalidate_tiles),
    .frame_start      (frame_start),
    .lookup_valid     (lookup_valid),
    .lookup_inside    (lookup_inside),
    .lookup_row_end   (lookup_row_end),
    .lookup_column    (lookup_column),
    .lookup_row       (lookup_row),
    .read_allow       (read_allow),
    .lookup_done      (lookup_done),
    .bank_sample      (bank_sample),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_tile_x      (fill_tile_x),
    .fill_tile_y      (fill_tile_y),
    .fill_slot        (fill_slot),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_beat        (quad_beat),
    .quad_slot        (quad_slot),
    .quad_index       (quad_index),
    .quad_data        (quad_data),
    .fill_done        (fill_done),
    .fill_partial     (fill_partial),
    .bist_enable      (bist_enable[3]),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_value       (bist_value),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[15:12])
  );

  warp u_warp (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .clock_gate_test (clock_gate_test),
    .run             (run),
    .window_taken    (window_taken),
    .lens_cu         (lens_cu),
    .lens_cv         (lens_cv),
    .lens_k0         (lens_k0),
    .lens_k1         (lens_k1),
    .lens_k2         (lens_k2),
    .border_color    (border_color),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .frame_busy      (frame_busy),
    .base_row        (base_row),
    .lookup_valid    (lookup_valid),
    .lookup_inside   (lookup_inside),
    .lookup_row_end  (lookup_row_end),
    .lookup_column   (lookup_column),
    .lookup_row      (lookup_row),
    .read_allow      (read_allow),
    .lookup_done     (lookup_done),
    .bank_sample     (bank_sample),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_eol         (out_eol),
    .out_data        (out_data),
    .out_ready       (out_ready)
  );

endmodule
