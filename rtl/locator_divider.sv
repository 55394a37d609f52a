// ============================================================================
// locator_divider.sv
// Pipelined restoring divider for the two weight shares
// ============================================================================

module locator_divider #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [1:0]           in_whole,
  input  logic [1:0][20:0]     remainder,
  input  logic [20:0]          divisor,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [1:0][10:0]     quotient
);

  // The caller gives the top quotient bit (weight equal to the divisor) and
  // the weight as the first remainder, so ten steps remain. Each stage makes
  // two of them.
  localparam int STAGES = 5;

  logic                 stage_valid     [STAGES+1];
  logic [TAG_WIDTH-1:0] stage_tag       [STAGES+1];
  logic [20:0]          stage_divisor   [STAGES+1];
  logic [1:0][20:0]     stage_remainder [STAGES+1];
  logic [1:0][10:0]     stage_quotient  [STAGES+1];

  assign stage_valid[0]     = in_valid;
  assign stage_tag[0]       = in_tag;
  assign stage_divisor[0]   = divisor;
  assign stage_remainder[0] = remainder;

  for (genvar share = 0; share < 2; share++) begin : g_input
    assign stage_quotient[0][share] = {10'd0, in_whole[share]};
  end

  // one restoring step: the remainder stays below the divisor, so the
  // doubled remainder fits in 22 bits and bit 22 of the trial is its sign
  function automatic logic [21:0] restore(input logic [20:0] partial, input logic [20:0] divide_by);
    logic [22:0] difference;
    difference = {1'b0, partial, 1'b0} - {2'b00, divide_by};
    restore    = difference[22] ? {1'b0, partial[19:0], 1'b0} : {1'b1, difference[20:0]};
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [1:0][20:0] next_remainder;
    logic [1:0][1:0]  next_bits;

    always_comb begin
      logic [21:0] first;
      logic [21:0] second;
      for (int share = 0; share < 2; share++) begin
        first  = restore(stage_remainder[stage][share], stage_divisor[stage]);
        second = restore(first[20:0], stage_divisor[stage]);
        next_bits[share]      = {first[21], second[21]};
        next_remainder[share] = second[20:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage+1] <= 1'b0;
      end else begin
        stage_valid[stage+1] <= stage_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      stage_tag[stage+1]       <= stage_tag[stage];
      stage_divisor[stage+1]   <= stage_divisor[stage];
      stage_remainder[stage+1] <= next_remainder;
      for (int share = 0; share < 2; share++) begin
        stage_quotient[stage+1][share] <= {stage_quotient[stage][share][8:0], next_bits[share]};
      end
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_tag   = stage_tag[STAGES];
  assign quotient  = stage_quotient[STAGES];

endmodule
