// ============================================================================
// locator_edge.sv
// Edge function of one directed lattice edge
// ============================================================================

module locator_edge #(
  parameter int POSITION_WIDTH = 15
) (
  input  logic                             product_clk,
  input  logic                             weight_clk,
  input  logic signed [10:0]               delta_x,
  input  logic signed [10:0]               delta_y,
  input  logic signed [POSITION_WIDTH-1:0] offset_x,
  input  logic signed [POSITION_WIDTH-1:0] offset_y,
  output logic [20:0]                      weight,
  output logic [20:0]                      weight_reverse,
  output logic                             accept_forward,
  output logic                             accept_reverse
);

  localparam int PRODUCT_WIDTH = POSITION_WIDTH + 11;

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] product_y;
  logic signed [PRODUCT_WIDTH-1:0] product_x;
  logic                            tie_forward;
  logic                            tie_reverse;

  always_ff @(posedge product_clk) begin
    product_y   <= delta_x * offset_y;
    product_x   <= delta_y * offset_x;
    tie_forward <= delta_y < 0 || (delta_y == 0 && delta_x > 0);
    tie_reverse <= delta_y > 0 || (delta_y == 0 && delta_x < 0);
  end

  // --------------------------------------------------------------------------
  // Value, sign and ownership
  // --------------------------------------------------------------------------

  // Only the low bits of the value are kept: a contained point has every
  // weight between zero and the doubled area, which is below 2^21.
  logic signed [PRODUCT_WIDTH:0] value;
  logic                          positive;
  logic                          zero;

  assign value    = product_y - product_x;
  assign zero     = value == '0;
  assign positive = !value[PRODUCT_WIDTH] && !zero;

  always_ff @(posedge weight_clk) begin
    weight         <= value[20:0];
    weight_reverse <= 21'(product_x - product_y);
    accept_forward <= positive || (zero && tie_forward);
    accept_reverse <= value[PRODUCT_WIDTH] || (zero && tie_reverse);
  end

endmodule
