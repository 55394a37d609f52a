// ============================================================================
// ctl_top_tb.sv
// Top-level smoke test of the register port and BIST
// ============================================================================

`timescale 1ns/1ps

module ctl_top_tb;

  logic clk_core = 1'b0;
  logic clk_pix  = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n  = 1'b0;
  logic rst_reg_n  = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #6.734  clk_pix  = ~clk_pix;
  always #10.0   clk_reg  = ~clk_reg;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        pix_ready;
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic [29:0] out_data;
  logic [7:0]  scan_out;

  dewarp dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .pix_valid (1'b0),
    .pix_sof   (1'b0),
    .pix_eol   (1'b0),
    .pix_data  (30'd0),
    .pix_ready (pix_ready),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_data  (out_data),
    .out_ready (1'b1),
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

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

  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    cycles = 0;
    @(posedge clk_reg);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (!reg_ack && cycles < 200);
    check(reg_ack, $sformatf("access to 0x%04h acknowledged", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
  endtask

  initial begin
    logic [31:0] data;
    int cycles;

    fork
      begin
        #2ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
    join_none

    repeat (25) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (5) @(posedge clk_reg);

    check(scan_out == 8'd0, "scan_out tied low");
    access(1'b0, 14'h0000, 32'd0, data);
    check(data == 32'h4457_0004, $sformatf("ID reads 0x%08h", data));

    access(1'b0, 14'h0002, 32'd0, data);
    check(data == 32'd0, $sformatf("STATUS after reset 0x%08h", data));

    // pixel reset with no window open
    rst_pix_n = 1'b0;
    repeat (20) @(posedge clk_reg);
    check(!pix_ready, "pix_ready low during the pixel reset");
    rst_pix_n = 1'b1;
    repeat (10) @(posedge clk_reg);
    check(pix_ready, "pix_ready high after the pixel reset");
    access(1'b0, 14'h0002, 32'd0, data);
    check(data == 32'd0, $sformatf("STATUS after a pixel reset 0x%08h", data));

    // calibration entry through the store
    access(1'b1, 14'h1ABC, 32'h0123_4567, data);
    access(1'b1, 14'h1ABE, 32'h89AB_CDEF, data);
    access(1'b0, 14'h1ABC, 32'd0, data);
    check(data == 32'h0123_4567, $sformatf("calibration 0xABC reads 0x%08h", data));
    access(1'b0, 14'h1ABE, 32'd0, data);
    check(data == 32'h89AB_CDEF, $sformatf("calibration 0xABE reads 0x%08h", data));

    // memory BIST over all sixteen macros
    access(1'b1, 14'h0001, 32'h0000_0002, data);
    cycles = 0;
    do begin
      repeat (100) @(posedge clk_reg);
      access(1'b0, 14'h0002, 32'd0, data);
      cycles++;
    end while (data[9] && cycles < 200);
    check(data[8] && !data[9], $sformatf("BIST done, STATUS 0x%08h", data));
    access(1'b0, 14'h0003, 32'd0, data);
    check(data == 32'h0000_FFFF, $sformatf("BIST_RESULT 0x%08h", data));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
