// ======================================================================
// scan_flush_tb.sv
// Shift test of the eight scan chains
// ======================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS       = 8;
  localparam int MAX_LENGTH   = 4096;
  localparam int PATTERN_BITS = 512;
  localparam realtime HALF_PERIOD = 25.0;

  // ----------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pix_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        pix_ready;
  wire        out_valid;
  wire        out_sof;
  wire        out_eol;
  wire [29:0] out_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;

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
    .out_ready (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (14'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Scan clock, 20 MHz
  // ----------------------------------------------------------------------

  always #HALF_PERIOD clk_core = ~clk_core;

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  int expected_length [CHAINS];
  bit sent     [CHAINS][MAX_LENGTH + PATTERN_BITS];
  bit received [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int longest;
  int cycles;
  int failures;
  int found;
  bit match;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]))
        $fatal(1, "no +length%0d given", chain);
      if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d length %0d out of range", chain, expected_length[chain]);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    cycles = longest + PATTERN_BITS;

    // Scan_in changes on the falling edge; scan_out is sampled there, settled since the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom());
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Bit t sent arrives at scan_out after exactly length rising edges
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (int delay = 1; delay <= longest + PATTERN_BITS / 2 && found == 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < delay + PATTERN_BITS / 2; cycle++)
          if (received[chain][cycle] !== sent[chain][cycle - delay])
            match = 1'b0;
        if (match)
          found = delay;
      end
      if (found == expected_length[chain])
        $display("scan chain %0d: %0d flops, %0d bits intact", chain, found, cycles - found);
      else begin
        failures++;
        if (found == 0)
          $display("scan chain %0d: expected %0d flops, pattern never arrives intact", chain, expected_length[chain]);
        else
          $display("scan chain %0d: expected %0d flops, pattern arrives after %0d", chain, expected_length[chain], found);
      end
    end

    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * HALF_PERIOD * (MAX_LENGTH + PATTERN_BITS + 16));
    $display("SCAN FLUSH FAIL: watchdog");
    $finish;
  end

endmodule
