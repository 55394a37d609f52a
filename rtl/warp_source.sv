// ============================================================================
// warp_source.sv
// Output raster and radial lens polynomial
// ============================================================================

module warp_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,

  input  logic        frame_start,
  input  logic        window_taken,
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
  input  logic        lookup_done,

  output logic        first_row_found,
  output logic [4:0]  first_row_tile
);

  // corner pixel (-1023, -1023): R = 2 * 1023^2, q = 32704, q^2 mod 2^15
  localparam logic signed [10:0] EDGE_LOW      = -11'sd1023;
  localparam logic signed [10:0] EDGE_HIGH     = 11'sd1023;
  localparam logic [20:0]        CORNER_RADIUS = 21'd2093058;
  localparam logic [14:0]        CORNER_SQUARE = 15'd4096;

  // ==========================================================================
  // Lens terms, shadowed at frame start
  // ==========================================================================

  logic        [15:0] center_u;
  logic        [15:0] center_v;
  logic signed [25:0] term_base;
  logic signed [23:0] term_k1;
  logic signed [23:0] term_k2;

  logic terms_clk;

  clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (clock_gate_test),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    center_u  <= lens_cu;
    center_v  <= lens_cv;
    term_base <= 26'($signed(lens_k0)) + 26'($signed(lens_k1)) + 26'($signed(lens_k2));
    term_k1   <= lens_k1;
    term_k2   <= lens_k2;
  end

  // ==========================================================================
  // Raster and squared radius
  // ==========================================================================

  // The polynomial is carried from pixel to pixel in raster order. Each pixel
  // differs from the one before by one step of 2 in dx, or at a row change by
  // one step in dy (dx returns from 1023 to -1023, which keeps dx^2), so
  // q, q^2, k1 q and k2 q2 change by small amounts that need short products.
  // Each sum keeps its low 15 bits and passes its carry on, which gives the
  // floor shifts of the specification exactly.

  logic               advance;
  logic               raster_valid;
  logic               raster_step;
  logic signed [10:0] raster_dx;
  logic signed [10:0] raster_dy;
  logic        [20:0] raster_radius;
  logic        [10:1] raster_dx_high;
  logic        [10:1] raster_dy_high;
  logic        [20:3] raster_radius_high;
  logic signed [7:0]  raster_q_step;
  logic        [15:0] raster_q_pair;
  logic               raster_sof;
  logic               raster_eol;
  logic               raster_last;
  logic               raster_init;
  logic               scan_end;

  // dx and dy start at -1023 and step by 2, so both stay odd, and the squared
  // radius steps by multiples of 8 and keeps the low bits of its start value.
  // Those bits have no register.
  assign raster_dx     = {raster_dx_high, 1'b1};
  assign raster_dy     = {raster_dy_high, 1'b1};
  assign raster_radius = {raster_radius_high, CORNER_RADIUS[2:0]};

  assign raster_step = raster_valid & advance;
  assign raster_sof  = (raster_dx == EDGE_LOW) & (raster_dy == EDGE_LOW);
  assign raster_eol  = raster_dx == EDGE_HIGH;
  assign raster_last = raster_eol & (raster_dy == EDGE_HIGH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_valid <= 1'b0;
    end else if (raster_init) begin
      raster_valid <= 1'b1;
    end else if ((raster_step & raster_last) | scan_end) begin
      raster_valid <= 1'b0;
    end
  end

  // (d + 2)^2 = d^2 + 4 d + 4
  logic signed [10:0] radius_axis;
  logic signed [13:0] radius_step;
  logic        [20:0] radius_next;
  logic signed [13:0] radius_low_sum;

  assign radius_axis    = raster_eol ? raster_dy : raster_dx;
  assign radius_step    = $signed({radius_axis, 2'b00}) + 14'sd4;
  assign radius_next    = raster_radius + 21'($signed(radius_step));
  assign radius_low_sum = $signed({8'h00, raster_radius[5:0]}) + radius_step;

  logic raster_clk;

  clock_gate u_raster_gate (
    .clk         (clk),
    .enable      (raster_init | raster_step),
    .test_enable (clock_gate_test),
    .gated_clk   (raster_clk)
  );

  // the steps of q are not used by the first pixel
  always_ff @(posedge raster_clk) begin
    raster_q_step <= radius_low_sum[13:6];
    raster_q_pair <= {1'b0, raster_radius[20:6]} + {1'b0, radius_next[20:6]};
    if (raster_init) begin
      raster_dx_high     <= EDGE_LOW[10:1];
      raster_radius_high <= CORNER_RADIUS[20:3];
    end else begin
      if (raster_eol) begin
        raster_dx_high <= EDGE_LOW[10:1];
      end else begin
        raster_dx_high <= raster_dx_high + 10'd1;
      end
      raster_radius_high <= radius_next[20:3];
    end
  end

  // row counter, nested under the raster gate
  logic raster_row_clk;

  clock_gate u_raster_row_gate (
    .clk         (raster_clk),
    .enable      (raster_init | raster_eol),
    .test_enable (clock_gate_test),
    .gated_clk   (raster_row_clk)
  );

  always_ff @(posedge raster_row_clk) begin
    raster_dy_high <= raster_init ? EDGE_LOW[10:1] : raster_dy_high + 10'd1;
  end

  // ==========================================================================
  // Polynomial pipeline, gated while stalled or empty
  // ==========================================================================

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
    end else if (scan_end) begin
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
  logic [2:0] p1_marks;
  logic [2:0] p2_marks;
  logic [2:0] p3_marks;
  logic [2:0] p4_marks;
  logic [2:0] p5_marks;
  logic [2:0] p6_marks;

  // stage 1: change of q^2, (q' - q) (q' + q)
  logic signed [23:0] p1_square_step;
  logic signed [7:0]  p1_q_step;

  always_ff @(posedge pipe_clk) begin
    p1_marks       <= {raster_last, raster_eol, raster_sof};
    p1_square_step <= raster_q_step * $signed({1'b0, raster_q_pair});
    p1_q_step      <= raster_q_step;
  end

  // stage 2: q^2 mod 2^15, carry is the change of q2
  logic signed [24:0] square_sum;
  logic        [14:0] p2_square_low;
  logic signed [8:0]  p2_q2_step;
  logic signed [7:0]  p2_q_step;

  assign square_sum = $signed({10'h000, p2_square_low}) + 25'(p1_square_step);

  always_ff @(posedge pipe_clk) begin
    p2_marks  <= p1_marks;
    p2_q_step <= p1_q_step;
    if (p1_marks[0]) begin
      p2_square_low <= CORNER_SQUARE;
    end else begin
      p2_square_low <= square_sum[14:0];
      p2_q2_step    <= square_sum[23:15];
    end
  end

  // stage 3: changes of k1 q and k2 q2
  logic signed [31:0] p3_linear_step;
  logic signed [32:0] p3_quadratic_step;

  always_ff @(posedge pipe_clk) begin
    p3_marks          <= p2_marks;
    p3_linear_step    <= term_k1 * p2_q_step;
    p3_quadratic_step <= term_k2 * p2_q2_step;
  end

  // stage 4: k1 q and k2 q2 mod 2^15, carries are the changes of their shifts
  logic signed [24:0] negative_k1;
  logic signed [24:0] negative_k2;
  logic signed [32:0] linear_sum;
  logic signed [33:0] quadratic_sum;
  logic        [14:0] p4_linear_low;
  logic        [14:0] p4_quadratic_low;
  logic signed [17:0] p4_linear_carry;
  logic signed [18:0] p4_quadratic_carry;

  // At the corner pixel k1 q = 2^15 k1 - 2^6 k1 and k2 q2 = 2^15 k2 - 2^7 k2.
  // Their shifts are k1 + (-k1 >> 9) and k2 + (-k2 >> 8): k1 and k2 are in
  // the base term and the rest is passed on as the first carries.
  assign negative_k1   = -25'(term_k1);
  assign negative_k2   = -25'(term_k2);
  assign linear_sum    = $signed({18'h00000, p4_linear_low}) + 33'(p3_linear_step);
  assign quadratic_sum = $signed({19'h00000, p4_quadratic_low}) + 34'(p3_quadratic_step);

  always_ff @(posedge pipe_clk) begin
    p4_marks <= p3_marks;
    if (p3_marks[0]) begin
      p4_linear_low      <= {negative_k1[8:0], 6'h00};
      p4_quadratic_low   <= {negative_k2[7:0], 7'h00};
      p4_linear_carry    <= 18'($signed(negative_k1[24:9]));
      p4_quadratic_carry <= 19'($signed(negative_k2[24:8]));
    end else begin
      p4_linear_low      <= linear_sum[14:0];
      p4_quadratic_low   <= quadratic_sum[14:0];
      p4_linear_carry    <= linear_sum[32:15];
      p4_quadratic_carry <= quadratic_sum[33:15];
    end
  end

  // stage 5: scale before saturation, k0 + (k1 q >> 15) + (k2 q2 >> 15)
  logic signed [25:0] scale_before;
  logic signed [25:0] p5_scale_sum;
  logic signed [10:0] p5_dx;
  logic signed [10:0] p5_dy;

  assign scale_before = p4_marks[0] ? term_base : p5_scale_sum;

  always_ff @(posedge pipe_clk) begin
    p5_marks     <= p4_marks;
    p5_scale_sum <= scale_before + 26'(p4_linear_carry) + 26'(p4_quadratic_carry);
  end

  // raster position again, counted at stage 5
  always_ff @(posedge pipe_clk) begin
    if (p4_marks[0] | p5_marks[1]) begin
      p5_dx <= EDGE_LOW;
    end else begin
      p5_dx <= p5_dx + 11'sd2;
    end
  end

  // row counter, nested under the pipeline gate
  logic p5_row_clk;

  clock_gate u_p5_row_gate (
    .clk         (pipe_clk),
    .enable      (p4_marks[0] | p5_marks[1]),
    .test_enable (clock_gate_test),
    .gated_clk   (p5_row_clk)
  );

  always_ff @(posedge p5_row_clk) begin
    p5_dy <= p4_marks[0] ? EDGE_LOW : p5_dy + 11'sd2;
  end

  // stage 6: saturated to 0 .. 2^23 - 1, offsets from the center in two parts
  // that are summed in the next stage, to keep both stages near 6 ns
  logic        [22:0] scale;
  logic signed [21:0] offset_u_high;
  logic signed [22:0] offset_u_low;
  logic signed [21:0] offset_v_high;
  logic signed [22:0] offset_v_low;
  logic signed [21:0] p6_offset_u_high;
  logic signed [22:0] p6_offset_u_low;
  logic signed [21:0] p6_offset_v_high;
  logic signed [22:0] p6_offset_v_low;

  always_comb begin
    if (p5_scale_sum[25]) begin
      scale = '0;
    end else if (p5_scale_sum[24:23] != 2'b00) begin
      scale = '1;
    end else begin
      scale = p5_scale_sum[22:0];
    end
  end

  assign offset_u_high = p5_dx * $signed({1'b0, scale[22:12]});
  assign offset_u_low  = p5_dx * $signed({1'b0, scale[11:0]});
  assign offset_v_high = p5_dy * $signed({1'b0, scale[22:12]});
  assign offset_v_low  = p5_dy * $signed({1'b0, scale[11:0]});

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
  // First-row scan and window wait
  // ==========================================================================

  // A frame first runs the raster without issuing lookups, up to the end of
  // the first row that has a pixel inside the grid, so that the held span can
  // start at that row's lattice rows. The raster starts again from the corner
  // once the frame's window has started, and only that pass reaches the tags.
  logic       scanning;
  logic       pass_waiting;
  logic       pass_start;
  logic       scan_step;
  logic       scan_valid;
  logic       scan_row_end;
  logic       scan_frame_end;
  logic       scan_inside;
  logic [4:0] scan_tile;
  logic       scan_row_seen;
  logic [4:0] scan_row_lowest;
  logic       scan_seen_now;
  logic [4:0] scan_lowest_now;

  assign scan_step  = scanning & p6_valid & advance;
  assign pass_start = pass_waiting & window_taken;
  assign raster_init = frame_start | pass_start;

  // the scanned pixel is registered first, to keep the compare off the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= scan_step & ~scan_end;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step) begin
      scan_row_end   <= p6_marks[1];
      scan_frame_end <= p6_marks[2];
      scan_inside    <= inside_u & inside_v;
      scan_tile      <= source_v[15:11];
    end
  end

  assign scan_seen_now   = scan_row_seen | scan_inside;
  assign scan_lowest_now = (!scan_row_seen | (scan_inside & (scan_tile < scan_row_lowest)))
                         ? scan_tile : scan_row_lowest;
  assign scan_end        = scan_valid & ((scan_row_end & scan_seen_now) | scan_frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning        <= 1'b0;
      pass_waiting    <= 1'b0;
      scan_row_seen   <= 1'b0;
      scan_row_lowest <= '0;
      first_row_found <= 1'b0;
      first_row_tile  <= '0;
    end else begin
      first_row_found <= scan_end & scan_seen_now;
      if (frame_start) begin
        scanning      <= 1'b1;
        scan_row_seen <= 1'b0;
      end else if (scan_end) begin
        scanning     <= 1'b0;
        pass_waiting <= 1'b1;
      end else if (pass_start) begin
        pass_waiting <= 1'b0;
      end
      if (scan_valid & ~scan_end) begin
        scan_row_seen   <= scan_seen_now & ~scan_row_end;
        scan_row_lowest <= scan_lowest_now;
      end
      if (scan_end) begin
        first_row_tile <= scan_lowest_now;
      end
    end
  end

  // ==========================================================================
  // Tag stage buffer, two entries so that the stall is registered
  // ==========================================================================

  logic        push;
  logic [35:0] incoming;
  logic        spare_valid;
  logic [35:0] spare;
  logic [35:0] head;

  assign advance  = !spare_valid;
  assign push     = p6_valid & advance & ~scanning;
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
