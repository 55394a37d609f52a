// ======================================================================
// fourstate_netlist_tb.sv
// Control outputs of a netlist known after every reset
// ======================================================================

`timescale 1ns / 1ps

module fourstate_netlist_tb;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #6.734 clk_pix = ~clk_pix;
  always #10.0 clk_reg = ~clk_reg;

  // ----------------------------------------------------------------------
  // Netlist in functional mode with every input driven
  // ----------------------------------------------------------------------

  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_reg_n = 1'b0;

  wire        pix_ready;
  wire        out_valid;
  wire        out_sof;
  wire        out_eol;
  wire [29:0] out_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  dewarp dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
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
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (14'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Control outputs and the flops of the control registers
  // ----------------------------------------------------------------------

  // scan_out is left out: in the netlist each chain ends on a data flop without reset (scan_out[1] on
  // u_sampler.row_near[6] in release 1.1), where the RTL ties the port low.

  int unknown;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      $display("unknown after reset: %s", name);
    end
  endtask

  task automatic check(string phase);
    unknown = 0;
    expect_known("pix_ready", pix_ready);
    expect_known("out_valid", out_valid);
    expect_known("out_sof", out_sof);
    expect_known("out_eol", out_eol);
    expect_known("reg_ack", reg_ack);

    // One line a flop, written from the netlist by the check's script
    `include "fourstate_probes.svh"

    if (unknown == 0)
      $display("%s: control outputs known", phase);
    else
      $error("%s: %0d control signals unknown", phase, unknown);
  endtask

  // ----------------------------------------------------------------------
  // Resets held before any clock edge, then released together and one at a time
  // ----------------------------------------------------------------------

  // Hold and settle times follow the interface's 400 ns minimum reset
  localparam realtime RESET_NS = 400.0;
  localparam realtime SETTLE_NS = 400.0;

  task automatic pulse(ref logic reset_n, input string name);
    #(RESET_NS) reset_n = 1'b0;
    #(RESET_NS) reset_n = 1'b1;
    #(SETTLE_NS);
    check(name);
  endtask

  // Before the first clock edge (clk_core at 4.17 ns) only the asynchronous resets can have set a flop,
  // so a reset net cut in the netlist shows there even where the flop would load a known value.
  localparam realtime BEFORE_EDGE_NS = 2.0;

  initial begin
    #(BEFORE_EDGE_NS);
    check("in reset");
    #(RESET_NS - BEFORE_EDGE_NS);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    #(SETTLE_NS);
    check("all resets");
    pulse(rst_core_n, "rst_core_n");
    pulse(rst_pix_n, "rst_pix_n");
    pulse(rst_reg_n, "rst_reg_n");
    $display("FOURSTATE DONE");
    $finish;
  end

endmodule
