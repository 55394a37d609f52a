// ============================================================================
// ctl_tb.sv
// Unit testbench of reg_port, regs and mbist
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Stand-in memory unit with a BIST port
// ============================================================================

// Models one group of four banks, one bit a word since BIST writes every bit
// alike, with the wrapper's three-cycle read latency. A fault forces one bit
// of one bank to the inverse of what was written.
module ctl_tb_bist_group #(
  parameter int DEPTH = 512
) (
  input  logic       clk,
  input  logic       bist_enable,
  input  logic       bist_write,
  input  logic       bist_read,
  input  logic [8:0] bist_address,
  input  logic       bist_value,
  input  logic       bist_clear,
  output logic [3:0] bist_fail,
  input  logic       fault_active,
  input  logic [1:0] fault_bank,
  input  logic [8:0] fault_address,
  output int         operations
);

  logic [3:0] store [DEPTH];
  logic       write_stage;
  logic       read_stage;
  logic [8:0] address_stage;
  logic       value_stage;
  logic [3:0] data_stage;
  logic       compare_stage;
  logic       expected_stage;
  logic [3:0] data_out;
  logic       compare_out;
  logic       expected_out;
  logic [3:0] written;

  initial operations = 0;

  always_comb begin
    written = {4{value_stage}};
    if (fault_active && address_stage == fault_address) begin
      written[fault_bank] = ~value_stage;
    end
  end

  always_ff @(posedge clk) begin
    write_stage    <= bist_enable & bist_write;
    read_stage     <= bist_enable & bist_read;
    address_stage  <= bist_address;
    value_stage    <= bist_value;
    compare_stage  <= read_stage;
    expected_stage <= value_stage;
    compare_out    <= compare_stage;
    expected_out   <= expected_stage;
    data_out       <= data_stage;
    if (write_stage) begin
      store[address_stage % DEPTH] <= written;
    end
    if (read_stage) begin
      data_stage <= store[address_stage % DEPTH];
    end
    if (bist_enable && (bist_write || bist_read)) begin
      operations <= operations + 1;
    end
    if (bist_clear) begin
      bist_fail <= 4'd0;
    end else if (compare_out) begin
      bist_fail <= bist_fail | (data_out ^ {4{expected_out}});
    end
  end

endmodule

// ============================================================================
// Tile group built from the real wrappers
// ============================================================================

module ctl_tb_tile_group (
  input  logic       clk,
  input  logic       bist_enable,
  input  logic       bist_write,
  input  logic       bist_read,
  input  logic [8:0] bist_address,
  input  logic       bist_value,
  input  logic       bist_clear,
  output logic [3:0] bist_fail
);

  logic [3:0][31:0] read_data;
  logic [2:0]       compare_pipe;
  logic [2:0]       expected_pipe;
  logic             bist_enable_q;

  always_ff @(posedge clk) begin
    bist_enable_q <= bist_enable;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1p_256x32 u_bank (
      .clk             (clk),
      .clock_gate_test (1'b0),
      .enable_q        (1'b0),
      .read_q          (1'b0),
      .address_q       (8'd0),
      .write           (1'b0),
      .write_data      (30'd0),
      .read_data       (read_data[bank]),
      .bist_enable     (bist_enable),
      .bist_enable_q   (bist_enable_q),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address[7:0]),
      .bist_value      (bist_value)
    );
  end

  always_ff @(posedge clk) begin
    compare_pipe  <= {compare_pipe[1:0], bist_enable & bist_read};
    expected_pipe <= {expected_pipe[1:0], bist_value};
    for (int bank = 0; bank < 4; bank++) begin
      if (bist_clear) begin
        bist_fail[bank] <= 1'b0;
      end else if (compare_pipe[2] && read_data[bank] != {32{expected_pipe[2]}}) begin
        bist_fail[bank] <= 1'b1;
      end
    end
  end

endmodule

// ============================================================================
// March C- order on an engine's operation bus
// ============================================================================

// Sampled on the falling edge. A group's march starts in the cycle after
// bist_clear and issues one operation a cycle, 10 a word; outside a march
// the bus issues no read or write and bist_value stays low.
module ctl_tb_march_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bist_enable,
  input  logic       bist_write,
  input  logic       bist_read,
  input  logic [8:0] bist_address,
  input  logic       bist_value,
  input  logic       bist_clear,
  output int         marches,
  output int         errors
);

  int group = 0;
  int depth = 512;
  int step  = -1;

  initial begin
    marches = 0;
    errors  = 0;
  end

  // {write, read, value, address} of operation k: up w0, up r0 w1,
  // up r1 w0, down r0 w1, down r1 w0, up r0
  function automatic logic [11:0] operation(input int words, input int k);
    int element;
    int position;
    int address;
    if (k < words) begin
      return {3'b100, 9'(k)};
    end
    k -= words;
    if (k >= 8 * words) begin
      return {3'b010, 9'(k - 8 * words)};
    end
    element  = 1 + k / (2 * words);
    position = (k % (2 * words)) / 2;
    address  = (element <= 2) ? position : words - 1 - position;
    if (k % 2 == 0) begin
      return {2'b01, element == 2 || element == 4, 9'(address)};
    end
    return {2'b10, element == 1 || element == 3, 9'(address)};
  endfunction

  task automatic report(input string what);
    errors++;
    if (errors <= 5) begin
      $display("FAIL %0t ns: %m: %s", $time, what);
    end
  endtask

  always @(negedge clk) begin
    logic [11:0] expected;
    logic [11:0] seen;
    seen = {bist_write, bist_read, bist_value, bist_address};
    if (!rst_n) begin
      step = -1;
    end else if (step >= 0) begin
      expected = operation(depth, step);
      if (seen != expected || bist_enable != 4'b0001 << group || bist_clear) begin
        report($sformatf("group %0d operation %0d: bus %h, enable %b, expected %h", group, step, seen, bist_enable, expected));
      end
      step++;
      if (step == 10 * depth) begin
        step = -1;
        marches++;
      end
    end else begin
      if (bist_write || bist_read || bist_value) begin
        report($sformatf("bus %h outside a march", seen));
      end
      if (bist_clear) begin
        group = -1;
        for (int g = 0; g < 4; g++) begin
          if (bist_enable == 4'b0001 << g) begin
            group = g;
          end
        end
        if (group < 0) begin
          report($sformatf("bist_clear with enable %b", bist_enable));
          group = 0;
        end
        depth = (group == 3) ? 256 : 512;
        step  = 0;
      end
    end
  end

endmodule

// ============================================================================
// Testbench
// ============================================================================

module ctl_tb;

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_port_n = 1'b0;
  logic rst_reg_port_n  = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #10.0   clk_reg  = ~clk_reg;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets as the top builds them
  // --------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_reg_only_n;
  logic rst_core_to_reg_n;
  logic rst_reg_to_core_n;
  logic rst_reg_n;
  logic rst_reg_seen_n;

  reset_sync u_core_reset_sync (.clk(clk_core), .rst_async_n(rst_core_port_n), .test_mode(1'b0), .rst_n(rst_core_n));
  reset_sync u_reg_reset_sync (.clk(clk_reg), .rst_async_n(rst_reg_port_n), .test_mode(1'b0), .rst_n(rst_reg_only_n));
  reset_sync u_core_reset_to_reg_sync (.clk(clk_reg), .rst_async_n(rst_core_port_n), .test_mode(1'b0), .rst_n(rst_core_to_reg_n));
  reset_sync u_reg_reset_to_core_sync (.clk(clk_core), .rst_async_n(rst_reg_port_n), .test_mode(1'b0), .rst_n(rst_reg_to_core_n));

  assign rst_reg_n      = rst_reg_only_n & rst_core_to_reg_n;
  synchronizer u_reg_reset_event_sync (.clk(clk_core), .rst_n(rst_core_n), .d(rst_reg_to_core_n), .q(rst_reg_seen_n));

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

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

  logic        cal_reg_request;
  logic        cal_reg_write;
  logic [11:0] cal_reg_index;
  logic [31:0] cal_reg_write_data;
  logic        cal_reg_done = 1'b0;
  logic [31:0] cal_reg_read_data = '0;

  logic        overrun;
  logic        span_error;
  logic        frame_error;
  logic        step_error;
  logic        window_busy = 1'b0;
  logic        frame_busy = 1'b0;
  logic        frame_done;

  logic        bist_start;
  logic        bist_done;
  logic        bist_busy;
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
    .clock_gate_test    (1'b0),
    .clk_reg            (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .rst_bus_n          (rst_reg_only_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .command_clear      (~rst_reg_seen_n),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_ready      (command_ready),
    .response_valid     (response_valid),
    .response_read_data (response_read_data)
  );

  regs u_regs (
    .clock_gate_test    (1'b0),
    .clk                (clk_core),
    .rst_n              (rst_core_n),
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
    .clock_gate_test  (1'b0),
    .clk              (clk_core),
    .rst_n            (rst_core_n),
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

  // --------------------------------------------------------------------------
  // Memory groups
  // --------------------------------------------------------------------------

  logic       fault_active = 1'b0;
  logic [1:0] fault_group = 2'd0;
  logic [1:0] fault_bank = 2'd0;
  logic [8:0] fault_address = 9'd0;
  int         operations [3];

  for (genvar group = 0; group < 3; group++) begin : g_group
    ctl_tb_bist_group u_group (
      .clk           (clk_core),
      .bist_enable   (bist_enable[group]),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_value    (bist_value),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[4*group +: 4]),
      .fault_active  (fault_active && fault_group == group),
      .fault_bank    (fault_bank),
      .fault_address (fault_address),
      .operations    (operations[group])
    );
  end

  ctl_tb_tile_group u_tiles (
    .clk          (clk_core),
    .bist_enable  (bist_enable[3]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[15:12])
  );

  int tile_operations = 0;
  int invalidate_count = 0;
  int bist_start_count = 0;
  int overlap_errors = 0;

  always_ff @(posedge clk_core) begin
    if (bist_enable[3] && (bist_write || bist_read)) begin
      tile_operations <= tile_operations + 1;
    end
    if (invalidate_tiles) begin
      invalidate_count <= invalidate_count + 1;
    end
    if (bist_start) begin
      bist_start_count <= bist_start_count + 1;
    end
    if (bist_enable != 4'd0 && (bist_enable & (bist_enable - 4'd1)) != 4'd0) begin
      overlap_errors <= overlap_errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Operation order of both engines
  // --------------------------------------------------------------------------

  int march_count;
  int march_errors;

  ctl_tb_march_check u_march_check (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .marches      (march_count),
    .errors       (march_errors)
  );

  // --------------------------------------------------------------------------
  // Second engine, started by the testbench
  // --------------------------------------------------------------------------

  // The register block sends bist_start only to an idle engine. This engine
  // takes its start from the testbench, so that a start can arrive in every
  // other state, and its fail flags from a fixed pattern.
  logic        direct_start = 1'b0;
  logic [15:0] direct_fail = 16'h0420;
  logic [3:0]  direct_enable;
  logic        direct_write;
  logic        direct_read;
  logic [8:0]  direct_address;
  logic        direct_value;
  logic        direct_clear;
  logic        direct_busy;
  logic        direct_done;
  logic [15:0] direct_pass;
  logic [15:0] direct_fail_result;
  logic        direct_invalidate;

  mbist u_direct_mbist (
    .clock_gate_test  (1'b0),
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .start            (direct_start),
    .bist_enable      (direct_enable),
    .bist_write       (direct_write),
    .bist_read        (direct_read),
    .bist_address     (direct_address),
    .bist_value       (direct_value),
    .bist_clear       (direct_clear),
    .bist_fail        (direct_fail),
    .bist_busy        (direct_busy),
    .bist_done        (direct_done),
    .macro_pass       (direct_pass),
    .macro_fail       (direct_fail_result),
    .invalidate_tiles (direct_invalidate)
  );

  int direct_march_count;
  int direct_march_errors;

  ctl_tb_march_check u_direct_march_check (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .bist_enable  (direct_enable),
    .bist_write   (direct_write),
    .bist_read    (direct_read),
    .bist_address (direct_address),
    .bist_value   (direct_value),
    .bist_clear   (direct_clear),
    .marches      (direct_march_count),
    .errors       (direct_march_errors)
  );

  int   direct_busy_cycles = 0;
  int   direct_runs = 0;
  logic direct_busy_seen = 1'b0;

  always @(negedge clk_core) begin
    if (direct_busy) begin
      direct_busy_cycles++;
    end
    if (direct_busy && !direct_busy_seen) begin
      direct_runs++;
    end
    direct_busy_seen = direct_busy;
  end

  // engine states: 0 IDLE, 1 CLEAR, 2 MARCH, 3 DRAIN, 4 FINISH
  task automatic direct_start_in(input int state, input int group, input int drain_left);
    int cycles;
    cycles = 0;
    while (!(int'(u_direct_mbist.state) == state && int'(u_direct_mbist.group) == group
             && (state != 3 || int'(u_direct_mbist.drain_count) == drain_left)) && cycles < 40000) begin
      @(negedge clk_core);
      cycles++;
    end
    check(cycles < 40000, $sformatf("second engine reaches state %0d in group %0d", state, group));
    direct_start = 1'b1;
    @(negedge clk_core);
    direct_start = 1'b0;
  endtask

  task automatic direct_run_end(input string what);
    int cycles;
    cycles = 0;
    while (!direct_done && cycles < 40000) begin
      @(negedge clk_core);
      cycles++;
    end
    check(direct_done && !direct_busy, $sformatf("%s: second engine ends", what));
    check(direct_pass == ~16'h0420 && direct_fail_result == 16'h0420,
          $sformatf("%s: pass %h, fail %h, expected %h and %h", what, direct_pass, direct_fail_result, ~16'h0420, 16'h0420));
  endtask

  // --------------------------------------------------------------------------
  // Calibration stand-in: accepts a held request once, answers after a delay
  // --------------------------------------------------------------------------

  logic [31:0] calibration [4096];
  logic        cal_armed = 1'b1;
  int          cal_countdown = -1;
  int          cal_delay = 3;
  int          cal_accesses = 0;
  logic        cal_pending_write;
  logic [11:0] cal_pending_index;
  logic [31:0] cal_pending_data;

  always_ff @(posedge clk_core) begin
    cal_reg_done <= 1'b0;
    if (!rst_core_n) begin
      cal_armed     <= 1'b1;
      cal_countdown <= -1;
    end else begin
      if (cal_reg_request && cal_armed && cal_countdown < 0) begin
        cal_armed         <= 1'b0;
        cal_countdown     <= cal_delay;
        cal_pending_write <= cal_reg_write;
        cal_pending_index <= cal_reg_index;
        cal_pending_data  <= cal_reg_write_data;
      end else if (!cal_reg_request && cal_countdown < 0) begin
        cal_armed <= 1'b1;
      end
      if (cal_countdown == 0) begin
        cal_reg_done      <= 1'b1;
        cal_reg_read_data <= calibration[cal_pending_index];
        cal_accesses      <= cal_accesses + 1;
        if (cal_pending_write) begin
          calibration[cal_pending_index] <= cal_pending_data;
        end
      end
      if (cal_countdown >= 0) begin
        cal_countdown <= cal_countdown - 1;
      end
    end
  end

  // the held request must not move while it waits
  int cal_hold_errors = 0;
  logic        cal_request_seen = 1'b0;
  logic [11:0] cal_index_seen;
  logic [31:0] cal_data_seen;

  always_ff @(posedge clk_core) begin
    cal_request_seen <= cal_reg_request && !cal_reg_done;
    cal_index_seen   <= cal_reg_index;
    cal_data_seen    <= cal_reg_write_data;
    if (cal_request_seen && cal_reg_request && (cal_reg_index != cal_index_seen || cal_reg_write_data != cal_data_seen)) begin
      cal_hold_errors <= cal_hold_errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge never high while a side of the port is in reset
  // --------------------------------------------------------------------------

  int ack_in_reset = 0;

  always @(posedge clk_reg) begin
    if (reg_ack && (!rst_core_port_n || !rst_reg_port_n)) begin
      ack_in_reset++;
    end
  end

  // --------------------------------------------------------------------------
  // Master tasks
  // --------------------------------------------------------------------------

  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic completed);
    int cycles = 0;
    @(posedge clk_reg);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (!reg_ack && cycles < 200);
    completed = reg_ack;
    read_data = reg_rdata;
    reg_req  <= 1'b0;
    reg_we   <= $urandom_range(1);
    reg_addr <= 14'($urandom);
    reg_wdata <= $urandom;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack && cycles < 200);
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        completed;
    access(1'b1, address, data, unused, completed);
    check(completed, $sformatf("write 0x%04h completes", address));
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        completed;
    access(1'b0, address, 32'd0, data, completed);
    check(completed && data == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // one-cycle pulses of the status sources: 0 overrun, 1 span_error,
  // 2 frame_error, 3 step_error, 4 frame_done
  logic [4:0] pulse_request = 5'd0;

  always_ff @(posedge clk_core) begin
    overrun       <= pulse_request[0];
    span_error    <= pulse_request[1];
    frame_error   <= pulse_request[2];
    step_error    <= pulse_request[3];
    frame_done    <= pulse_request[4];
    pulse_request <= 5'd0;
  end

  task automatic core_pulse(input int source);
    @(posedge clk_core);
    pulse_request[source] <= 1'b1;
    repeat (3) @(posedge clk_core);
  endtask

  task automatic wait_bist_done();
    int cycles = 0;
    while (!bist_done && cycles < 40000) begin
      @(posedge clk_core);
      cycles++;
    end
    check(bist_done, "BIST ends");
  endtask

  task automatic release_resets();
    repeat (3) @(posedge clk_reg);
    rst_core_port_n = 1'b1;
    rst_reg_port_n  = 1'b1;
    repeat (5) @(posedge clk_reg);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    fork
      begin
        #5ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
    join_none

    release_resets();

    // reset values
    expect_register(14'h0000, 32'h4457_0004, "ID");
    expect_register(14'h0001, 32'h0000_0000, "CONTROL after reset");
    expect_register(14'h0002, 32'h0000_0000, "STATUS after reset");
    expect_register(14'h0004, 32'h0000_0000, "FRAME_COUNT after reset");
    expect_register(14'h0008, 32'd32640, "LENS_CU reset");
    expect_register(14'h0009, 32'd32640, "LENS_CV reset");
    expect_register(14'h000A, 32'd1572864, "LENS_K0 reset");
    expect_register(14'h000B, {8'd0, 24'hFD_1EB8}, "LENS_K1 reset");
    expect_register(14'h000C, 32'd15729, "LENS_K2 reset");

    // lens fields
    write_register(14'h0008, 32'hFFFF_1234);
    write_register(14'h000B, 32'hA5A5_A5A5);
    write_register(14'h000C, 32'h0012_3456);
    expect_register(14'h0008, 32'h0000_1234, "LENS_CU field");
    expect_register(14'h000B, 32'h00A5_A5A5, "LENS_K1 field");
    check(lens_cu == 16'h1234 && lens_k1 == 24'hA5A5A5 && lens_k2 == 24'h123456, "lens outputs");
    write_register(14'h0009, 32'h0000_4321);
    write_register(14'h000A, 32'h0087_6543);
    check(lens_cv == 16'h4321 && lens_k0 == 24'h876543, "lens outputs cv, k0");

    // control
    write_register(14'h0001, 32'hFFFF_FFFF);
    check(run && cache_off, "run and cache_off set");
    expect_register(14'h0001, 32'h0000_0005, "CONTROL reads run and cache_off");
    check(bist_start_count == 0, "bist_start ignored while run is written");
    write_register(14'h0001, 32'h0000_0000);
    check(!run && !cache_off, "run and cache_off cleared");

    // unmapped addresses
    write_register(14'h0005, 32'hFFFF_FFFF);
    write_register(14'h0018, 32'hFFFF_FFFF);
    write_register(14'h2008, 32'hFFFF_FFFF);
    expect_register(14'h0005, 32'd0, "unmapped 0x0005");
    expect_register(14'h0018, 32'd0, "unmapped 0x0018");
    expect_register(14'h2008, 32'd0, "unmapped 0x2008");
    expect_register(14'h0008, 32'h0000_1234, "LENS_CU kept after unmapped writes");
    check(cal_accesses == 0, "no calibration access for unmapped addresses");

    // sticky status
    expect_register(14'h0002, 32'h0000_0010, "STATUS bist_ignored after a bist_start written with run");
    core_pulse(0);
    core_pulse(3);
    expect_register(14'h0002, 32'h0000_0019, "STATUS overrun, step_error and bist_ignored");
    write_register(14'h0002, 32'h0000_0001);
    expect_register(14'h0002, 32'h0000_0018, "STATUS after clearing overrun");
    write_register(14'h0002, 32'h0000_0010);
    expect_register(14'h0002, 32'h0000_0008, "STATUS after clearing bist_ignored alone");
    core_pulse(1);
    core_pulse(2);
    write_register(14'h0002, 32'hFFFF_FFF8);
    expect_register(14'h0002, 32'h0000_0006, "STATUS after clearing step_error");
    write_register(14'h0002, 32'h0000_000F);
    frame_busy = 1'b1;
    expect_register(14'h0002, 32'h0000_0400, "STATUS frame_busy");
    frame_busy = 1'b0;

    // frame count
    repeat (3) core_pulse(4);
    expect_register(14'h0004, 32'd3, "FRAME_COUNT");

    // calibration
    cal_delay = 5;
    write_register(14'h1123, 32'hDEAD_BEEF);
    write_register(14'h1FFF, 32'h1234_5678);
    cal_delay = 0;
    expect_register(14'h1123, 32'hDEAD_BEEF, "calibration 0x123");
    cal_delay = 9;
    expect_register(14'h1FFF, 32'h1234_5678, "calibration 0xFFF");
    check(calibration[12'h123] == 32'hDEAD_BEEF, "calibration entry written at its index");
    check(cal_accesses == 4, "one calibration access per request");

    // BIST refused while busy
    write_register(14'h0001, 32'h0000_0001);
    write_register(14'h0001, 32'h0000_0003);
    write_register(14'h0001, 32'h0000_0000);
    frame_busy = 1'b1;
    write_register(14'h0001, 32'h0000_0002);
    frame_busy = 1'b0;
    window_busy = 1'b1;
    write_register(14'h0001, 32'h0000_0002);
    window_busy = 1'b0;
    check(bist_start_count == 0 && !bist_busy, "bist_start ignored while running or busy");
    expect_register(14'h0002, 32'h0000_0010, "STATUS bist_ignored after the refused starts");

    // Each condition that refuses bist_start, alone and with the others: the
    // write either starts the self-test or sets bist_ignored, never both and
    // never neither. Run set before the write is reached here with frame_busy
    // clear, which at the top lasts one cycle between back-to-back frames.
    for (int refusal = 1; refusal < 16; refusal++) begin
      logic run_before;
      logic run_written;
      logic frame_busy_value;
      logic window_busy_value;
      int   starts_before;
      {run_before, run_written, frame_busy_value, window_busy_value} = 4'(refusal);
      write_register(14'h0001, {31'd0, run_before});
      write_register(14'h0002, 32'h0000_0010);
      frame_busy  = frame_busy_value;
      window_busy = window_busy_value;
      starts_before = bist_start_count;
      write_register(14'h0001, {30'd0, 1'b1, run_written});
      expect_register(14'h0002, {20'd0, window_busy_value, frame_busy_value, 5'd0, 1'b1, 4'd0},
                      $sformatf("STATUS after bist_start refused with run %0b before, %0b written, frame_busy %0b, window_busy %0b",
                                run_before, run_written, frame_busy_value, window_busy_value));
      check(bist_start_count == starts_before && !bist_busy,
            $sformatf("no self-test with run %0b before, %0b written, frame_busy %0b, window_busy %0b",
                      run_before, run_written, frame_busy_value, window_busy_value));
      check(run == run_written, "run as written with bist_start");
      frame_busy  = 1'b0;
      window_busy = 1'b0;
    end
    write_register(14'h0001, 32'h0000_0000);
    write_register(14'h0002, 32'h0000_0010);
    expect_register(14'h0002, 32'h0000_0000, "STATUS after the refusals, bist_ignored cleared");

    // BIST, no fault
    write_register(14'h0001, 32'h0000_0002);
    check(bist_start_count == 1, "bist_start accepted");
    expect_register(14'h0001, 32'h0000_0000, "bist_start reads zero");
    expect_register(14'h0002, 32'h0000_0200, "STATUS bist_busy");
    write_register(14'h0001, 32'h0000_0002);
    check(bist_start_count == 1, "bist_start ignored during BIST");
    expect_register(14'h0002, 32'h0000_0210, "STATUS bist_ignored set by bist_start during BIST");
    write_register(14'h0002, 32'h0000_0010);
    wait_bist_done();
    check(operations[0] == 5120 && operations[1] == 5120 && operations[2] == 5120, "ten operations a word, 512 words");
    check(tile_operations == 2560, "ten operations a word, 256 words");
    check(overlap_errors == 0, "one group at a time");
    expect_register(14'h0003, 32'h0000_FFFF, "BIST_RESULT all pass");
    expect_register(14'h0002, 32'h0000_0100, "STATUS bist_done");
    check(invalidate_count == 1, "one invalidate_tiles pulse");

    // BIST with a stuck cell in core values bank 1
    fault_active  = 1'b1;
    fault_group   = 2'd2;
    fault_bank    = 2'd1;
    fault_address = 9'd300;
    write_register(14'h0001, 32'h0000_0002);
    expect_register(14'h0002, 32'h0000_0200, "STATUS bist_done cleared by a new run");
    wait_bist_done();
    expect_register(14'h0003, 32'h0200_FDFF, "BIST_RESULT with a fault in macro 9");

    // fault at the top address of the sensor ring, bank 3
    fault_group   = 2'd0;
    fault_bank    = 2'd3;
    fault_address = 9'd511;
    write_register(14'h0001, 32'h0000_0002);
    wait_bist_done();
    expect_register(14'h0003, 32'h0008_FFF7, "BIST_RESULT with a fault in macro 3");
    fault_active = 1'b0;

    // core reset with a request in flight: performed after the reset
    @(posedge clk_reg);
    reg_we    <= 1'b1;
    reg_addr  <= 14'h0008;
    reg_wdata <= 32'h0000_BEEF;
    reg_req   <= 1'b1;
    @(posedge clk_reg);
    rst_core_port_n = 1'b0;
    repeat (20) @(posedge clk_reg);
    check(!reg_ack, "reg_ack low during the core reset");
    rst_core_port_n = 1'b1;
    begin
      int cycles;
      cycles = 0;
      while (!reg_ack && cycles < 100) begin
        @(posedge clk_reg);
        cycles++;
      end
    end
    check(reg_ack, "held request acknowledged after the core reset");
    reg_req <= 1'b0;
    @(posedge clk_reg);
    while (reg_ack) @(posedge clk_reg);
    expect_register(14'h0008, 32'h0000_BEEF, "held write performed after the core reset");
    expect_register(14'h0003, 32'h0000_0000, "BIST_RESULT cleared by the core reset");
    expect_register(14'h0004, 32'h0000_0000, "FRAME_COUNT cleared by the core reset");

    // register reset abandons a request
    @(posedge clk_reg);
    reg_we    <= 1'b1;
    reg_addr  <= 14'h0009;
    reg_wdata <= 32'h0000_0077;
    reg_req   <= 1'b1;
    rst_reg_port_n = 1'b0;
    repeat (20) @(posedge clk_reg);
    check(!reg_ack, "reg_ack low during the register reset");
    reg_req <= 1'b0;
    @(posedge clk_reg);
    rst_reg_port_n = 1'b1;
    repeat (10) @(posedge clk_reg);
    check(!reg_ack, "abandoned request gives no acknowledge");
    expect_register(14'h0009, 32'd32640, "abandoned write not performed");

    // register reset while the core performs a calibration write
    cal_delay = 150;
    @(posedge clk_reg);
    reg_we    <= 1'b1;
    reg_addr  <= 14'h1040;
    reg_wdata <= 32'h0BAD_CAFE;
    reg_req   <= 1'b1;
    wait (cal_reg_request);
    @(posedge clk_reg);
    rst_reg_port_n = 1'b0;
    reg_req <= 1'b0;
    repeat (20) @(posedge clk_reg);
    rst_reg_port_n = 1'b1;
    repeat (5) @(posedge clk_reg);
    check(cal_reg_request, "calibration write still in progress");
    cal_delay = 2;
    expect_register(14'h1040, 32'h0BAD_CAFE, "calibration read waits for the started write");
    check(calibration[12'h040] == 32'h0BAD_CAFE, "started calibration write completed");
    check(cal_hold_errors == 0, "calibration request held steady");

    // slow master: one access, acknowledge held until the request falls
    begin
      int accesses_before;
      int cycles;
      accesses_before = cal_accesses;
      cycles = 0;
      @(posedge clk_reg);
      reg_we    <= 1'b0;
      reg_addr  <= 14'h1040;
      reg_req   <= 1'b1;
      while (!reg_ack && cycles < 200) begin
        @(posedge clk_reg);
        cycles++;
      end
      repeat (40) @(posedge clk_reg);
      check(reg_ack && reg_rdata == 32'h0BAD_CAFE, "acknowledge and read data held for a slow master");
      reg_req <= 1'b0;
      repeat (20) @(posedge clk_reg);
      check(!reg_ack && cal_accesses == accesses_before + 1, "a held request is performed once");
    end

    // lens values after a core reset
    rst_core_port_n = 1'b0;
    repeat (20) @(posedge clk_reg);
    rst_core_port_n = 1'b1;
    repeat (5) @(posedge clk_reg);
    expect_register(14'h0008, 32'd32640, "LENS_CU reset again");
    check(lens_k1 == 24'hFD_1EB8, "lens_k1 output reset");
    check(!run, "run clear after the core reset");

    // second engine: a plain run, then one with a start in each state after
    // IDLE, which must be ignored and leave result and length unchanged
    begin
      int plain_cycles;
      int plain_runs;
      direct_busy_cycles = 0;
      direct_runs        = 0;
      @(negedge clk_core);
      direct_start = 1'b1;
      @(negedge clk_core);
      direct_start = 1'b0;
      direct_run_end("plain run");
      plain_cycles = direct_busy_cycles;
      plain_runs   = direct_runs;
      // busy through CLEAR, the march and 16 drain cycles of each group, and FINISH
      check(plain_runs == 1 && plain_cycles == 3 * (5120 + 17) + 2560 + 17 + 1,
            $sformatf("plain run: %0d runs, %0d busy cycles", plain_runs, plain_cycles));

      direct_busy_cycles = 0;
      direct_runs        = 0;
      @(negedge clk_core);
      direct_start = 1'b1;
      @(negedge clk_core);
      direct_start = 1'b0;
      direct_start_in(1, 0, 0);
      direct_start_in(2, 1, 0);
      direct_start_in(3, 1, 15);
      direct_start_in(3, 2, 0);
      direct_start_in(1, 3, 0);
      direct_start_in(2, 3, 0);
      // the group count has wrapped to 0 by FINISH
      direct_start_in(4, 0, 0);
      direct_run_end("run with starts outside IDLE");
      check(direct_runs == 1 && direct_busy_cycles == plain_cycles,
            $sformatf("starts outside IDLE: %0d runs, %0d busy cycles against %0d", direct_runs, direct_busy_cycles, plain_cycles));
      repeat (5) @(negedge clk_core);
      check(!direct_busy && direct_done, "second engine idle after the run");
    end

    check(march_count == 12 && march_errors == 0,
          $sformatf("March C- order of the register-started engine: %0d marches, %0d errors", march_count, march_errors));
    check(direct_march_count == 8 && direct_march_errors == 0,
          $sformatf("March C- order of the second engine: %0d marches, %0d errors", direct_march_count, direct_march_errors));

    check(ack_in_reset == 0, "no acknowledge while a side is in reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
