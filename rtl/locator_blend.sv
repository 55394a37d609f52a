// ============================================================================
// locator_blend.sv
// Barycentric blend of three core colors
// ============================================================================

module locator_blend #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clock_gate_test,

  input  logic                 record_valid,
  input  logic                 record_present,
  input  logic [TAG_WIDTH-1:0] record_tag,
  input  logic [2:0][20:0]     record_weight,
  input  logic [2:0][1:0]      record_bank,

  input  logic [3:0][31:0]     val_read_data,
  input  logic [29:0]          border_color,

  output logic                 sample_valid,
  output logic [TAG_WIDTH-1:0] sample_tag,
  output logic [29:0]          sample_value
);

  localparam int CARRY_WIDTH = TAG_WIDTH + 1 + 6;

  // --------------------------------------------------------------------------
  // Area and first quotient bits
  // --------------------------------------------------------------------------

  // A contained point has weights between zero and the doubled area, which
  // stays below 2^21 for saturated offsets. A share is whole only when the
  // other two weights are zero.
  logic                   area_valid;
  logic [CARRY_WIDTH-1:0] area_tag;
  logic [1:0]             area_whole;
  logic [1:0][20:0]       area_remainder;
  logic [20:0]            area;
  logic [1:0]             whole;
  logic [21:0]            area_sum;

  assign whole[0] = record_weight[1] == 21'd0 && record_weight[2] == 21'd0;
  assign whole[1] = record_weight[0] == 21'd0 && record_weight[2] == 21'd0;
  assign area_sum = 22'(record_weight[0]) + 22'(record_weight[1]) + 22'(record_weight[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_valid <= 1'b0;
    end else begin
      area_valid <= record_valid;
    end
  end

  logic area_clk;

  clock_gate u_area_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (area_clk)
  );

  // AREA_MIN = 2^16
  always_ff @(posedge area_clk) begin
    area_tag   <= {record_bank, record_present && area_sum[21:16] != 6'd0, record_tag};
    area_whole <= whole;
    area       <= area_sum[20:0];
    for (int share = 0; share < 2; share++) begin
      area_remainder[share] <= whole[share] ? 21'd0 : record_weight[share];
    end
  end

  // --------------------------------------------------------------------------
  // Shares
  // --------------------------------------------------------------------------

  logic                   quotient_valid;
  logic [CARRY_WIDTH-1:0] quotient_tag;
  logic [1:0][10:0]       quotient;

  locator_divider #(
    .TAG_WIDTH (CARRY_WIDTH)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (area_valid),
    .in_tag    (area_tag),
    .in_whole  (area_whole),
    .remainder (area_remainder),
    .divisor   (area),
    .out_valid (quotient_valid),
    .out_tag   (quotient_tag),
    .quotient  (quotient)
  );

  // --------------------------------------------------------------------------
  // Colors and differences
  // --------------------------------------------------------------------------

  // The core values are requested so that they arrive with the quotients.
  logic [2:0][1:0]  quotient_bank;
  logic             quotient_present;
  logic [2:0][29:0] quotient_color;

  assign quotient_bank    = quotient_tag[CARRY_WIDTH-1 -: 6];
  assign quotient_present = quotient_tag[TAG_WIDTH];

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      quotient_color[slot] = val_read_data[quotient_bank[slot]][29:0];
    end
  end

  // value = cC + (gA (cA - cC) + gB (cB - cC) + 512) >> 10, the same sum as
  // gA cA + gB cB + gC cC with gC = 1024 - gA - gB
  logic                     color_valid;
  logic                     color_present;
  logic [TAG_WIDTH-1:0]     color_tag;
  logic [1:0][10:0]         color_share;
  logic [29:0]              color_base;
  logic signed [10:0]       color_difference [3][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= quotient_valid;
    end
  end

  logic color_clk;

  clock_gate u_color_gate (
    .clk         (clk),
    .enable      (quotient_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (color_clk)
  );

  always_ff @(posedge color_clk) begin
    color_present <= quotient_present;
    color_tag     <= quotient_tag[TAG_WIDTH-1:0];
    color_share   <= quotient;
    color_base    <= quotient_color[2];
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 2; slot++) begin
        color_difference[channel][slot] <= $signed({1'b0, quotient_color[slot][10*channel +: 10]})
                                           - $signed({1'b0, quotient_color[2][10*channel +: 10]});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products and rounding
  // --------------------------------------------------------------------------

  logic                     product_valid;
  logic                     product_present;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [29:0]              product_base;
  logic signed [21:0]       product [3][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= color_valid;
    end
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (color_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_present <= color_present;
    product_tag     <= color_tag;
    product_base    <= color_base;
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 2; slot++) begin
        product[channel][slot] <= $signed({1'b0, color_share[slot]}) * color_difference[channel][slot];
      end
    end
  end

  // the rounded sum lies in -cC .. 1023 - cC, so ten bits of it are enough
  logic [29:0] result;

  always_comb begin
    logic signed [21:0] mixed;
    for (int channel = 0; channel < 3; channel++) begin
      mixed = product[channel][0] + product[channel][1] + 22'sd512;
      result[10*channel +: 10] = product_base[10*channel +: 10] + mixed[19:10];
    end
  end

  assign sample_valid = product_valid;
  assign sample_tag   = product_tag;
  assign sample_value = product_present ? result : border_color;

endmodule
