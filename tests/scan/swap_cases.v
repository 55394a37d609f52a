// ======================================================================
// swap_cases.v
// Plain flops with and without Q_N in use, for the scan swap
// ======================================================================

module swap_cases (clk, rst_n, d, scan_en, q, q_inverted);
  input clk;
  input rst_n;
  input d;
  input scan_en;
  output q;
  output q_inverted;

  wire first;
  wire second;

  sg13g2_dfrbpq_1 q_only (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(first));
  sg13g2_dfrbp_1 q_n_open (.CLK(clk), .RESET_B(rst_n), .D(first), .Q(second));
  sg13g2_dfrbp_1 q_n_used (.CLK(clk), .RESET_B(rst_n), .D(second), .Q(q), .Q_N(q_inverted));
endmodule
