// ============================================================================
// warp_source.sv
// Output raster and radial lens polynomial
// ============================================================================

module warp_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,

  input  logic        frame_start,
  input  logic [15:0] lens_cu,
  input  logic [15:0] lens_cv,
  input  logic [23:0] lens_k0,
  input  logic [23:0] lens_k1,
  input  logic [23:0] lens_k2,

  output logic        lookup_valid,
  output logic        lookup_inside,
  output logic        lookup_sof,
  output logic        lookup_row_end,
  output logic        lookup_last,
  output logic [7:0]  lookup_column,
  output logic [7:0]  lookup_row,
  output logic [7:0]  lookup_column_fraction,
  output logic [7:0]  lookup_row_fraction,
  input  logic        lookup_done
);

  localparam logic signed [10:0] EDGE_LOW   = -11'sd1023;
  localparam logic signed [10:0] EDGE_HIGH  = 11'sd1023;
  localparam logic [19:0]        EDGE_SQUARE = 20'd1046529;

  // ==========================================================================
  // Lens terms, shadowed at frame start
  // ==========================================================================

  logic        [15:0] center_u;
  logic        [15:0] center_v;
  logic signed [23:0] term_k0;
  logic signed [23:0] term_k1;
  logic signed [23:0] term_k2;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      center_u <= lens_cu;
      center_v <= lens_cv;
      term_k0  <= lens_k0;
      term_k1  <= lens_k1;
      term_k2  <= lens_k2;
    end
  end

  // ==========================================================================
  // Raster
  // ==========================================================================

  logic               advance;
  logic               raster_valid;
  logic               raster_step;
  logic signed [10:0] raster_dx;
  logic signed [10:0] raster_dy;
  logic        [19:0] raster_dx_square;
  logic        [19:0] raster_dy_square;
  logic               raster_sof;
  logic               raster_eol;
  logic               raster_last;

  assign raster_step = raster_valid & advance;
  assign raster_sof  = (raster_dx == EDGE_LOW) & (raster_dy == EDGE_LOW);
  assign raster_eol  = raster_dx == EDGE_HIGH;
  assign raster_last = raster_eol & (raster_dy == EDGE_HIGH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_valid <= 1'b0;
    end else if (frame_start) begin
      raster_valid <= 1'b1;
    end else if (raster_step & raster_last) begin
      raster_valid <= 1'b0;
    end
  end

  // (d + 2)^2 = d^2 + 4 d + 4
  always_ff @(posedge clk) begin
    if (frame_start) begin
      raster_dx        <= EDGE_LOW;
      raster_dy        <= EDGE_LOW;
      raster_dx_square <= EDGE_SQUARE;
      raster_dy_square <= EDGE_SQUARE;
    end else if (raster_step) begin
      if (raster_eol) begin
        raster_dx        <= EDGE_LOW;
        raster_dx_square <= EDGE_SQUARE;
        raster_dy        <= raster_dy + 11'sd2;
        raster_dy_square <= raster_dy_square + {{7{raster_dy[10]}}, raster_dy, 2'b00} + 20'd4;
      end else begin
        raster_dx        <= raster_dx + 11'sd2;
        raster_dx_square <= raster_dx_square + {{7{raster_dx[10]}}, raster_dx, 2'b00} + 20'd4;
      end
    end
  end

  // ==========================================================================
  // Polynomial pipeline, gated while stalled or empty
  // ==========================================================================

  // Each wide product is split into two partial products in one stage and
  // summed in the next, to keep every stage near 6 ns at the slow corner.

  logic pipe_clk;
  logic pipe_enable;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;
  logic p4_valid;
  logic p5_valid;
  logic p6_valid;

  assign pipe_enable = advance & (raster_valid | p1_valid | p2_valid | p3_valid | p4_valid | p5_valid | p6_valid);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else begin
      p1_valid <= raster_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
    end
  end

  // markers: start of frame, end of row, last pixel
  logic        [2:0]  p1_marks;
  logic        [2:0]  p2_marks;
  logic        [2:0]  p3_marks;
  logic        [2:0]  p4_marks;
  logic        [2:0]  p5_marks;
  logic        [2:0]  p6_marks;
  logic signed [10:0] p1_dx;
  logic signed [10:0] p1_dy;
  logic signed [10:0] p2_dx;
  logic signed [10:0] p2_dy;
  logic signed [10:0] p3_dx;
  logic signed [10:0] p3_dy;
  logic signed [10:0] p4_dx;
  logic signed [10:0] p4_dy;
  logic signed [10:0] p5_dx;
  logic signed [10:0] p5_dy;

  // stage 1: squared radius
  logic [20:0] radius_square;
  logic [14:0] p1_q;

  assign radius_square = {1'b0, raster_dx_square} + {1'b0, raster_dy_square};

  always_ff @(posedge pipe_clk) begin
    p1_marks <= {raster_last, raster_eol, raster_sof};
    p1_dx    <= raster_dx;
    p1_dy    <= raster_dy;
    p1_q     <= radius_square[20:6];
  end

  // stage 2: q squared, linear term in two parts
  logic        [29:0] q_product;
  logic signed [31:0] linear_high;
  logic signed [31:0] linear_low;
  logic        [14:0] p2_q2;
  logic signed [31:0] p2_linear_high;
  logic signed [31:0] p2_linear_low;

  assign q_product   = p1_q * p1_q;
  assign linear_high = term_k1 * $signed({1'b0, p1_q[14:8]});
  assign linear_low  = term_k1 * $signed({1'b0, p1_q[7:0]});

  always_ff @(posedge pipe_clk) begin
    p2_marks       <= p1_marks;
    p2_dx          <= p1_dx;
    p2_dy          <= p1_dy;
    p2_q2          <= q_product[29:15];
    p2_linear_high <= linear_high;
    p2_linear_low  <= linear_low;
  end

  // stage 3: linear term summed, quadratic term in two parts
  logic signed [39:0] linear_sum;
  logic signed [31:0] quadratic_high;
  logic signed [31:0] quadratic_low;
  logic signed [23:0] p3_linear;
  logic signed [31:0] p3_quadratic_high;
  logic signed [31:0] p3_quadratic_low;

  assign linear_sum     = $signed({p2_linear_high, 8'h00}) + $signed({{8{p2_linear_low[31]}}, p2_linear_low});
  assign quadratic_high = term_k2 * $signed({1'b0, p2_q2[14:8]});
  assign quadratic_low  = term_k2 * $signed({1'b0, p2_q2[7:0]});

  always_ff @(posedge pipe_clk) begin
    p3_marks          <= p2_marks;
    p3_dx             <= p2_dx;
    p3_dy             <= p2_dy;
    p3_linear         <= linear_sum[38:15];
    p3_quadratic_high <= quadratic_high;
    p3_quadratic_low  <= quadratic_low;
  end

  // stage 4: quadratic term summed
  logic signed [39:0] quadratic_sum;
  logic signed [23:0] p4_linear;
  logic signed [23:0] p4_quadratic;

  assign quadratic_sum = $signed({p3_quadratic_high, 8'h00}) + $signed({{8{p3_quadratic_low[31]}}, p3_quadratic_low});

  always_ff @(posedge pipe_clk) begin
    p4_marks     <= p3_marks;
    p4_dx        <= p3_dx;
    p4_dy        <= p3_dy;
    p4_linear    <= p3_linear;
    p4_quadratic <= quadratic_sum[38:15];
  end

  // stage 5: scale, saturated to 0 .. 2^23 - 1
  logic signed [25:0] scale_sum;
  logic        [22:0] scale;
  logic        [22:0] p5_scale;

  assign scale_sum = $signed({{2{term_k0[23]}}, term_k0})
                   + $signed({{2{p4_linear[23]}}, p4_linear})
                   + $signed({{2{p4_quadratic[23]}}, p4_quadratic});

  always_comb begin
    if (scale_sum[25]) begin
      scale = '0;
    end else if (scale_sum[24:23] != 2'b00) begin
      scale = '1;
    end else begin
      scale = scale_sum[22:0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    p5_marks <= p4_marks;
    p5_dx    <= p4_dx;
    p5_dy    <= p4_dy;
    p5_scale <= scale;
  end

  // stage 6: offsets from the center in two parts
  logic signed [21:0] offset_u_high;
  logic signed [22:0] offset_u_low;
  logic signed [21:0] offset_v_high;
  logic signed [22:0] offset_v_low;
  logic signed [21:0] p6_offset_u_high;
  logic signed [22:0] p6_offset_u_low;
  logic signed [21:0] p6_offset_v_high;
  logic signed [22:0] p6_offset_v_low;

  assign offset_u_high = p5_dx * $signed({1'b0, p5_scale[22:12]});
  assign offset_u_low  = p5_dx * $signed({1'b0, p5_scale[11:0]});
  assign offset_v_high = p5_dy * $signed({1'b0, p5_scale[22:12]});
  assign offset_v_low  = p5_dy * $signed({1'b0, p5_scale[11:0]});

  always_ff @(posedge pipe_clk) begin
    p6_marks         <= p5_marks;
    p6_offset_u_high <= offset_u_high;
    p6_offset_u_low  <= offset_u_low;
    p6_offset_v_high <= offset_v_high;
    p6_offset_v_low  <= offset_v_low;
  end

  // source point, black outside 0 .. 65279
  logic signed [34:0] source_u_sum;
  logic signed [34:0] source_v_sum;
  logic signed [18:0] source_u;
  logic signed [18:0] source_v;
  logic               inside_u;
  logic               inside_v;

  assign source_u_sum = $signed({3'b000, center_u, 16'h0000}) + $signed({p6_offset_u_high, 12'h000})
                      + $signed({{12{p6_offset_u_low[22]}}, p6_offset_u_low});
  assign source_v_sum = $signed({3'b000, center_v, 16'h0000}) + $signed({p6_offset_v_high, 12'h000})
                      + $signed({{12{p6_offset_v_low[22]}}, p6_offset_v_low});
  assign source_u     = source_u_sum[34:16];
  assign source_v     = source_v_sum[34:16];
  assign inside_u     = (source_u[18:16] == 3'b000) & (source_u[15:8] != 8'hFF);
  assign inside_v     = (source_v[18:16] == 3'b000) & (source_v[15:8] != 8'hFF);

  // ==========================================================================
  // Tag stage buffer, two entries so that the stall is registered
  // ==========================================================================

  logic        push;
  logic [35:0] incoming;
  logic        spare_valid;
  logic [35:0] spare;
  logic [35:0] head;

  assign advance  = !spare_valid;
  assign push     = p6_valid & advance;
  assign incoming = {p6_marks, inside_u & inside_v, source_u[15:0], source_v[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      if (!lookup_valid | lookup_done) begin
        lookup_valid <= spare_valid | push;
        spare_valid  <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_valid | lookup_done) begin
      head <= spare_valid ? spare : incoming;
    end else if (push) begin
      spare <= incoming;
    end
  end

  assign lookup_last            = head[35];
  assign lookup_row_end         = head[34];
  assign lookup_sof             = head[33];
  assign lookup_inside          = head[32];
  assign lookup_column          = head[31:24];
  assign lookup_column_fraction = head[23:16];
  assign lookup_row             = head[15:8];
  assign lookup_row_fraction    = head[7:0];

endmodule
