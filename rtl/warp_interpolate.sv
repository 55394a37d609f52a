// ============================================================================
// warp_interpolate.sv
// Bilinear blend of four tile samples
// ============================================================================

module warp_interpolate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_gate_test,

  input  logic             issue,
  input  logic             issue_window,
  input  logic             issue_inside,
  input  logic             issue_sof,
  input  logic             issue_row_end,
  input  logic             issue_last,
  input  logic             issue_column_parity,
  input  logic             issue_row_parity,
  input  logic [7:0]       issue_column_fraction,
  input  logic [7:0]       issue_row_fraction,
  input  logic [3:0][29:0] bank_sample,
  input  logic [29:0]      border_color,

  output logic             pixel_valid,
  output logic             pixel_sof,
  output logic             pixel_row_end,
  output logic             pixel_last,
  output logic [29:0]      pixel_data
);

  // ==========================================================================
  // Clock gate, open while any pixel is in flight
  // ==========================================================================

  logic       blend_clk;
  logic       blend_enable;
  logic       issued;
  logic [2:1] wait_valid;
  logic       d_valid;
  logic       b1_valid;

  // Issue is the tag compare result, which comes too late for a gate latch,
  // so its flag takes the free-running clock and the gate starts behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  assign blend_enable = issued | (|wait_valid) | d_valid | b1_valid | pixel_valid;

  clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge blend_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid  <= '0;
      d_valid     <= 1'b0;
      b1_valid    <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      wait_valid  <= {wait_valid[1], issued};
      d_valid     <= wait_valid[2];
      b1_valid    <= d_valid;
      pixel_valid <= b1_valid;
    end
  end

  // ==========================================================================
  // Bank read latency
  // ==========================================================================

  // The blend is symmetric: swapping two corners and replacing the fraction
  // f by 256 - f gives the same value exactly. The banks therefore keep their
  // fixed order (even column and even row first), and an odd i0 or j0 turns
  // its fraction f into the weight 256 - f, which can reach 256. This saves
  // the corner multiplexers.
  logic [8:0] column_weight;
  logic [8:0] row_weight;

  assign column_weight = issue_column_parity ? 9'd256 - {1'b0, issue_column_fraction} : {1'b0, issue_column_fraction};
  assign row_weight    = issue_row_parity ? 9'd256 - {1'b0, issue_row_fraction} : {1'b0, issue_row_fraction};

  // black, markers, weights
  logic [21:0] issue_info;
  logic [21:0] wait_info_1;
  logic [21:0] wait_info_2;

  // The first stage is read only together with issued. Its gate opens on
  // issue_window, a superset of issue taken ahead of the tag compare.
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_window),
    .test_enable (clock_gate_test),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_info <= {!issue_inside, issue_last, issue_row_end, issue_sof, column_weight, row_weight};
  end

  always_ff @(posedge blend_clk) begin
    wait_info_1 <= issue_info;
    wait_info_2 <= wait_info_1;
  end

  logic       read_black;
  logic [2:0] read_marks;
  logic [8:0] read_column_weight;
  logic [8:0] read_row_weight;

  assign read_black         = wait_info_2[21];
  assign read_marks         = wait_info_2[20:18];
  assign read_column_weight = wait_info_2[17:9];
  assign read_row_weight    = wait_info_2[8:0];

  // ==========================================================================
  // Stage D: corners and differences
  // ==========================================================================

  logic [29:0] corner_00;
  logic [29:0] corner_10;
  logic [29:0] corner_01;
  logic [29:0] corner_11;

  assign corner_00 = bank_sample[0];
  assign corner_10 = bank_sample[1];
  assign corner_01 = bank_sample[2];
  assign corner_11 = bank_sample[3];

  logic               d_black;
  logic        [2:0]  d_marks;
  logic        [8:0]  d_column_weight;
  logic        [8:0]  d_row_weight;
  logic        [9:0]  d_base   [3];
  logic signed [10:0] d_step_x [3];
  logic signed [10:0] d_step_y [3];
  logic signed [11:0] d_twist  [3];

  // Corner terms and weights feed only the blend of an inside pixel, and a
  // black pixel takes the border color, so they load on a valid inside pixel.
  logic corner_clk;

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (wait_valid[2] & !read_black),
    .test_enable (clock_gate_test),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge blend_clk) begin
    d_black <= read_black;
    d_marks <= read_marks;
  end

  always_ff @(posedge corner_clk) begin
    d_column_weight <= read_column_weight;
    d_row_weight    <= read_row_weight;
    for (int c = 0; c < 3; c++) begin
      d_base[c]   <= corner_00[10*c +: 10];
      d_step_x[c] <= $signed({1'b0, corner_10[10*c +: 10]}) - $signed({1'b0, corner_00[10*c +: 10]});
      d_step_y[c] <= $signed({1'b0, corner_01[10*c +: 10]}) - $signed({1'b0, corner_00[10*c +: 10]});
      d_twist[c]  <= $signed({2'b00, corner_11[10*c +: 10]}) - $signed({2'b00, corner_01[10*c +: 10]})
                   - $signed({2'b00, corner_10[10*c +: 10]}) + $signed({2'b00, corner_00[10*c +: 10]});
    end
  end

  // ==========================================================================
  // Stage B1: top row and its difference to the bottom row
  // ==========================================================================

  logic               b1_black;
  logic        [2:0]  b1_marks;
  logic        [8:0]  b1_row_weight;
  logic        [17:0] b1_top  [3];
  logic signed [18:0] b1_rise [3];
  logic signed [19:0] top_wide  [3];
  logic signed [19:0] rise_wide [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      top_wide[c]  = $signed({2'b00, d_base[c], 8'h00}) + d_step_x[c] * $signed({1'b0, d_column_weight});
      rise_wide[c] = 20'($signed({d_step_y[c], 8'h00})) + d_twist[c] * $signed({1'b0, d_column_weight});
    end
  end

  logic top_clk;

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (d_valid & !d_black),
    .test_enable (clock_gate_test),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge blend_clk) begin
    b1_black <= d_black;
    b1_marks <= d_marks;
  end

  always_ff @(posedge top_clk) begin
    b1_row_weight <= d_row_weight;
    for (int c = 0; c < 3; c++) begin
      b1_top[c]  <= top_wide[c][17:0];
      b1_rise[c] <= rise_wide[c][18:0];
    end
  end

  // ==========================================================================
  // Stage B2: vertical blend, rounded
  // ==========================================================================

  logic signed [27:0] blend [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blend[c] = $signed({2'b00, b1_top[c], 8'h00}) + b1_rise[c] * $signed({1'b0, b1_row_weight}) + 28'sd32768;
    end
  end

  always_ff @(posedge blend_clk) begin
    {pixel_last, pixel_row_end, pixel_sof} <= b1_marks;
    for (int c = 0; c < 3; c++) begin
      pixel_data[10*c +: 10] <= b1_black ? border_color[10*c +: 10] : blend[c][25:16];
    end
  end

endmodule
