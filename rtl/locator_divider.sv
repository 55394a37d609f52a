// ============================================================================
// locator_divider.sv
// Pipelined restoring divider, three channels
// ============================================================================

module locator_divider #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [2:0][31:0]     numerator,
  input  logic [21:0]          divisor,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [2:0][9:0]      quotient
);

  // The quotient is below 1024, so the numerator is below 1024 times the
  // divisor and its top 22 bits start as a remainder below the divisor.
  // Each stage takes two numerator bits from the shift register, one after
  // the other, and puts two quotient bits back into it.
  localparam int STAGES = 5;

  logic                 stage_valid     [STAGES+1];
  logic [TAG_WIDTH-1:0] stage_tag       [STAGES+1];
  logic [21:0]          stage_divisor   [STAGES+1];
  logic [2:0][21:0]     stage_remainder [STAGES+1];
  logic [2:0][9:0]      stage_shift     [STAGES+1];

  assign stage_valid[0]   = in_valid;
  assign stage_tag[0]     = in_tag;
  assign stage_divisor[0] = divisor;

  for (genvar channel = 0; channel < 3; channel++) begin : g_input
    assign stage_remainder[0][channel] = numerator[channel][31:10];
    assign stage_shift[0][channel]     = numerator[channel][9:0];
  end

  // one restoring step: trial - divisor lies in -2^22 .. 2^22 - 1, so bit 22
  // is its sign
  function automatic logic [22:0] restore(input logic [21:0] remainder, input logic next_bit,
                                          input logic [21:0] divide_by);
    logic [22:0] trial;
    logic [22:0] difference;
    trial      = {remainder, next_bit};
    difference = trial - {1'b0, divide_by};
    restore    = difference[22] ? {1'b0, trial[21:0]} : {1'b1, difference[21:0]};
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [2:0][21:0] next_remainder;
    logic [2:0][1:0]  next_bits;

    always_comb begin
      logic [22:0] first;
      logic [22:0] second;
      for (int channel = 0; channel < 3; channel++) begin
        first  = restore(stage_remainder[stage][channel], stage_shift[stage][channel][9], stage_divisor[stage]);
        second = restore(first[21:0], stage_shift[stage][channel][8], stage_divisor[stage]);
        next_bits[channel]      = {first[22], second[22]};
        next_remainder[channel] = second[21:0];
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
      for (int channel = 0; channel < 3; channel++) begin
        stage_shift[stage+1][channel] <= {stage_shift[stage][channel][7:0], next_bits[channel]};
      end
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_tag   = stage_tag[STAGES];
  assign quotient  = stage_shift[STAGES];

endmodule
