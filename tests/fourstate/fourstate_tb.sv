// ======================================================================
// fourstate_tb.sv
// Control outputs known after every reset
// ======================================================================

`timescale 1ns / 1ps

module fourstate_tb;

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
  // Block with every input driven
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
  // Control outputs and the registers behind them
  // ----------------------------------------------------------------------

  int unknown;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $display("unknown after reset: %s", name);
    end
  endtask

  task automatic check(string phase);
    unknown = 0;
    expect_known("pix_ready", 64'(pix_ready));
    expect_known("out_valid", 64'(out_valid));
    expect_known("out_sof", 64'(out_sof));
    expect_known("out_eol", 64'(out_eol));
    expect_known("reg_ack", 64'(reg_ack));
    expect_known("scan_out", 64'(scan_out));

    expect_known("u_sensor_ring.allocate_pointer", 64'(dut.u_sensor_ring.allocate_pointer));
    expect_known("u_sensor_ring.commit_first", 64'(dut.u_sensor_ring.commit_first));
    expect_known("u_sensor_ring.commit_second", 64'(dut.u_sensor_ring.commit_second));
    expect_known("u_sensor_ring.write_pointer", 64'(dut.u_sensor_ring.write_pointer));
    expect_known("u_sensor_ring.window_open", 64'(dut.u_sensor_ring.window_open));
    expect_known("u_sensor_ring.in_line", 64'(dut.u_sensor_ring.in_line));
    expect_known("u_sensor_ring.u_read_pointer_sync.second_stage",
                 64'(dut.u_sensor_ring.u_read_pointer_sync.second_stage));

    expect_known("u_warp.u_output.fill_level", 64'(dut.u_warp.u_output.fill_level));
    expect_known("u_warp.u_output.read_pointer", 64'(dut.u_warp.u_output.read_pointer));
    expect_known("u_warp.u_output.write_pointer", 64'(dut.u_warp.u_output.write_pointer));
    expect_known("u_warp.u_output.credits", 64'(dut.u_warp.u_output.credits));

    expect_known("u_reg_port.request_in", 64'(dut.u_reg_port.request_in));
    expect_known("u_reg_port.request_level", 64'(dut.u_reg_port.request_level));
    expect_known("u_reg_port.acknowledge_seen", 64'(dut.u_reg_port.acknowledge_seen));
    expect_known("u_reg_port.command_valid", 64'(dut.u_reg_port.command_valid));
    expect_known("u_reg_port.waiting", 64'(dut.u_reg_port.waiting));
    expect_known("u_reg_port.acknowledge_level", 64'(dut.u_reg_port.acknowledge_level));

    if (unknown == 0)
      $display("%s: control outputs known", phase);
    else
      $error("%s: %0d control signals unknown", phase, unknown);
  endtask

  // ----------------------------------------------------------------------
  // Resets, together and one at a time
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

  int errors_before;

  initial begin
    #(RESET_NS);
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
