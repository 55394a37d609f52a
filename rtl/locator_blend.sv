// ============================================================================
// locator_blend.sv
// Barycentric blend of three core colors
// ============================================================================

module locator_blend #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 record_valid,
  input  logic                 record_present,
  input  logic [TAG_WIDTH-1:0] record_tag,
  input  logic [2:0][20:0]     record_weight,
  input  logic [2:0][1:0]      record_bank,

  input  logic [3:0][31:0]     val_read_data,

  output logic                 sample_valid,
  output logic [TAG_WIDTH-1:0] sample_tag,
  output logic [29:0]          sample_value
);

  localparam logic [22:0] AREA_MIN = 23'd65536;

  // --------------------------------------------------------------------------
  // Area and wait for the core values
  // --------------------------------------------------------------------------

  // Three stages cover the read latency of the core values ring; the area
  // sum and the validity bound take the first two. From here on the area
  // stands in for the third weight.
  logic                 wait_valid   [3];
  logic                 wait_present [3];
  logic [TAG_WIDTH-1:0] wait_tag     [3];
  logic [1:0][20:0]     wait_weight  [3];
  logic [2:0][1:0]      wait_bank    [3];
  logic [22:0]          wait_area    [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
      wait_valid[2] <= 1'b0;
    end else begin
      wait_valid[0] <= record_valid;
      wait_valid[1] <= wait_valid[0];
      wait_valid[2] <= wait_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    wait_present[0] <= record_present;
    wait_tag[0]     <= record_tag;
    wait_weight[0]  <= record_weight[1:0];
    wait_bank[0]    <= record_bank;
    wait_area[0]    <= 23'(record_weight[0]) + 23'(record_weight[1]) + 23'(record_weight[2]);

    wait_present[1] <= wait_present[0] && wait_area[0] >= AREA_MIN;
    wait_tag[1]     <= wait_tag[0];
    wait_weight[1]  <= wait_weight[0];
    wait_bank[1]    <= wait_bank[0];
    wait_area[1]    <= wait_area[0];

    wait_present[2] <= wait_present[1];
    wait_tag[2]     <= wait_tag[1];
    wait_weight[2]  <= wait_weight[1];
    wait_bank[2]    <= wait_bank[1];
    wait_area[2]    <= wait_area[1];
  end

  // --------------------------------------------------------------------------
  // Color differences and products
  // --------------------------------------------------------------------------

  // num = S cC + wA (cA - cC) + wB (cB - cC), so the blend is cC plus the
  // rounded quotient of the two difference terms.
  logic                     color_valid;
  logic                     color_present;
  logic [TAG_WIDTH-1:0]     color_tag;
  logic [1:0][20:0]         color_weight;
  logic signed [10:0]       color_difference [3][2];
  logic [2:0][9:0]          color_base;
  logic [21:0]              color_area;
  logic [2:0][29:0]         color_value;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      color_value[slot] = val_read_data[wait_bank[2][slot]][29:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= wait_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    color_present <= wait_present[2];
    color_tag     <= wait_tag[2];
    color_weight  <= wait_weight[2];
    color_area    <= wait_area[2][21:0];
    for (int channel = 0; channel < 3; channel++) begin
      color_base[channel] <= color_value[2][10*channel +: 10];
      for (int slot = 0; slot < 2; slot++) begin
        color_difference[channel][slot] <= $signed({1'b0, color_value[slot][10*channel +: 10]})
                                           - $signed({1'b0, color_value[2][10*channel +: 10]});
      end
    end
  end

  logic                     product_valid;
  logic                     product_present;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [21:0]              product_area;
  logic [2:0][9:0]          product_base;
  logic signed [31:0]       product [3][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= color_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_present <= color_present;
    product_tag     <= color_tag;
    product_area    <= color_area;
    product_base    <= color_base;
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 2; slot++) begin
        product[channel][slot] <= $signed({1'b0, color_weight[slot]}) * color_difference[channel][slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rounded quotient
  // --------------------------------------------------------------------------

  // floor(N / D) with N = 2 (pA + pB) + S and D = 2 S. A negative N is
  // divided as -N - 1, whose quotient t gives floor(N / D) = -t - 1; both
  // steps are a one's complement.
  localparam int CARRY_WIDTH = TAG_WIDTH + 1 + 3 + 30;

  logic signed [33:0]       numerator [3];
  logic                     divide_valid;
  logic [CARRY_WIDTH-1:0]   divide_tag;
  logic [2:0][31:0]         divide_numerator;
  logic [21:0]              divide_divisor;
  logic [2:0]               negative;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      numerator[channel] = 34'(product[channel][0]) + 34'(product[channel][1]);
      numerator[channel] = (numerator[channel] <<< 1) + $signed({12'd0, product_area});
      negative[channel]  = numerator[channel][33];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    divide_tag     <= {negative, product_base, product_present, product_tag};
    divide_divisor <= {product_area[20:0], 1'b0};
    for (int channel = 0; channel < 3; channel++) begin
      divide_numerator[channel] <= numerator[channel][31:0] ^ {32{negative[channel]}};
    end
  end

  logic                   quotient_valid;
  logic [CARRY_WIDTH-1:0] quotient_tag;
  logic [2:0][9:0]        quotient;

  locator_divider #(
    .TAG_WIDTH (CARRY_WIDTH)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (divide_valid),
    .in_tag    (divide_tag),
    .numerator (divide_numerator),
    .divisor   (divide_divisor),
    .out_valid (quotient_valid),
    .out_tag   (quotient_tag),
    .quotient  (quotient)
  );

  logic [2:0]      result_negative;
  logic [2:0][9:0] result_base;
  logic            result_present;
  logic [29:0]     result;

  assign {result_negative, result_base, result_present, sample_tag} = quotient_tag;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      result[10*channel +: 10] = result_base[channel]
                                 + (result_negative[channel] ? ~quotient[channel] : quotient[channel]);
    end
  end

  assign sample_valid = quotient_valid;
  assign sample_value = result_present ? result : 30'd0;

endmodule
