// ============================================================================
// locator.sv
// Lattice walk, blend and tile fill
// ============================================================================

module locator #(
  parameter int TRIANGLES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_gate_test,
  input  logic [29:0]      border_color,

  input  logic             cal_block,
  output logic [3:0]       cal_read_valid,
  output logic [3:0][8:0]  cal_read_address,
  input  logic [3:0][63:0] cal_read_data,
  output logic [3:0]       val_read_valid,
  output logic [3:0][5:0]  val_read_row,
  output logic [3:0][5:0]  val_read_column,
  input  logic [3:0][31:0] val_read_data,
  input  logic [6:0]       rows_complete,
  input  logic [6:0]       rows_valid,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [4:0]       fill_tile_x,
  input  logic [4:0]       fill_tile_y,
  input  logic [3:0]       fill_slot,
  output logic             quad_valid,
  input  logic             quad_ready,
  output logic             quad_beat,
  output logic [3:0]       quad_slot,
  output logic [3:0]       quad_index,
  output logic [59:0]      quad_data,
  output logic             fill_done,
  output logic             fill_partial,
  input  logic [6:0]       base_row,

  output logic             span_error,
  output logic             step_error
);

  // Three triangles have five corners, and in some cells two of them lie in
  // different words of one calibration bank, which gives one word a cycle.
  if (TRIANGLES != 1 && TRIANGLES != 2) begin : g_triangles_unsupported
    $fatal(1, "locator: TRIANGLES = %0d is not implemented", TRIANGLES);
  end

  localparam int EDGES = TRIANGLES == 1 ? 3 : 5;

  // The core values ring returns zero for rows that hold no samples, so the
  // locator has no use for the boundary itself.
  logic unused_rows_valid;
  assign unused_rows_valid = ^rows_valid;

  // ==========================================================================
  // Fill control
  // ==========================================================================

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_RUN
  } fill_state_t;

  fill_state_t fill_state;
  logic [4:0]  tile_x;
  logic [4:0]  tile_y;
  logic [3:0]  tile_slot;
  logic        tile_partial;
  logic        walks_start;
  logic        rows_ready;
  logic        quads_sent;
  logic        span_fault;
  logic        step_fault;

  // floor(16 ty / 7) as ty * 293 >> 7, exact for every tile row (the error
  // of 293 / 128 against 16 / 7 stays below 1/7 up to ty = 31)
  logic [6:0]  tile_quotient;
  logic [2:0]  tile_remainder;

  assign tile_quotient  = 7'((14'(tile_y) * 14'd293) >> 7);
  assign tile_remainder = 3'({tile_y, 4'b0000} - 9'(tile_quotient * 7'd7));

  // hi(ty) = clamp(floor((16 ty - 17) / 7) + 1, 0, 63)
  logic [6:0] high_sum;
  logic [6:0] high_row;
  logic [7:0] span_top;
  logic [7:0] row_limit;

  assign high_sum  = tile_quotient + 7'(tile_remainder >= 3'd3);
  assign high_row  = high_sum < 7'd2 ? 7'd0 : (high_sum > 7'd65 ? 7'd63 : high_sum - 7'd2);
  assign span_top  = 8'(base_row) + 8'd21;
  assign row_limit = span_top < 8'(high_row) ? span_top : 8'(high_row);

  assign rows_ready = rows_complete[6] || 8'(rows_complete) > row_limit;
  assign walks_start = fill_state == FILL_WAIT && rows_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state   <= FILL_IDLE;
      fill_ready   <= 1'b0;
      fill_done    <= 1'b0;
      fill_partial <= 1'b0;
      tile_partial <= 1'b0;
      span_error   <= 1'b0;
      step_error   <= 1'b0;
    end else begin
      fill_done    <= 1'b0;
      fill_partial <= 1'b0;
      span_error   <= span_fault;
      step_error   <= step_fault;
      case (fill_state)
        FILL_IDLE: begin
          if (fill_valid && fill_ready) begin
            fill_state   <= FILL_WAIT;
            fill_ready   <= 1'b0;
            tile_partial <= 1'b0;
          end else begin
            fill_ready <= 1'b1;
          end
        end
        FILL_WAIT: begin
          if (rows_ready) begin
            fill_state <= FILL_RUN;
          end
        end
        default: begin
          if (span_fault) begin
            tile_partial <= 1'b1;
          end
          if (quads_sent) begin
            fill_state   <= FILL_IDLE;
            fill_ready   <= 1'b1;
            fill_done    <= 1'b1;
            fill_partial <= tile_partial;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_ready && fill_state == FILL_IDLE) begin
      tile_x    <= fill_tile_x;
      tile_y    <= fill_tile_y;
      tile_slot <= fill_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------

  logic pipeline_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fill_state != FILL_IDLE),
    .test_enable (clock_gate_test),
    .gated_clk   (pipeline_clk)
  );

  // ==========================================================================
  // Walks
  // ==========================================================================

  typedef struct packed {
    logic [2:0] walk;
    logic [5:0] row;
    logic [5:0] column;
    logic [2:0] sample;
    logic [3:0] steps;
  } step_t;

  // calibration words of a cell: per bank {row >> 1, column >> 2}
  function automatic logic [3:0][8:0] cell_address(input logic [5:0] row, input logic [5:0] column);
    logic [1:0] bank;
    logic [5:1] entry_row;
    logic       next_column;
    logic [5:2] entry_column;
    for (int index = 0; index < 4; index++) begin
      bank                = 2'(index);
      entry_row           = row[5:1] + {4'd0, row[0] & !bank[1]};
      next_column         = column[0] ^ bank[0] ^ entry_row[1];
      entry_column        = column[5:2] + {3'd0, column[1] & column[0] & next_column};
      cell_address[index] = {entry_row, entry_column};
    end
  endfunction

  // Start cells. The strip of sample row 8 ty + w is floor((16 ty + 2 w) / 7) - 5,
  // taken from the tile row's quotient and remainder; the first column is
  // 2 tx - 1 for either strip parity.
  logic [7:0][5:0] start_row;
  logic [5:0]      start_column;

  always_comb begin
    logic [4:0] remainder;
    logic [6:0] strip;
    for (int walk = 0; walk < 8; walk++) begin
      remainder = 5'(tile_remainder) + 5'(2 * walk);
      strip     = tile_quotient + (remainder >= 5'd14 ? 7'd2 : (remainder >= 5'd7 ? 7'd1 : 7'd0));
      start_row[walk] = strip < 7'd5 ? 6'd0 : (strip > 7'd67 ? 6'd62 : 6'(strip - 7'd5));
    end
    start_column = tile_x == 5'd0 ? 6'd0 : {tile_x, 1'b0} - 6'd1;
  end

  // --------------------------------------------------------------------------
  // Walk state and issue
  // --------------------------------------------------------------------------

  logic [7:0]      walk_pending;
  // Packed, because every entry has its own gated clock and synthesis maps no
  // memory written on several clocks.
  /* verilator lint_off MULTIDRIVEN */
  step_t [7:0]     walk_step;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][2:0] quads_sent_count;
  logic [7:0]      walk_eligible;

  // A walk starts a sample only while the quad buffer of its pair has room
  // for that sample's quad.
  function automatic logic quad_open(input logic [1:0] quad, input logic [2:0] sent);
    quad_open = {1'b0, quad} < sent + 3'd2;
  endfunction

  always_comb begin
    for (int walk = 0; walk < 8; walk++) begin
      walk_eligible[walk] = walk_pending[walk]
                            && (walk_step[walk].steps != 4'd0
                                || quad_open(walk_step[walk].sample[2:1], quads_sent_count[walk / 2]));
    end
  end

  logic        issue_valid;
  step_t       issue_step;
  logic        issue_fire;
  logic        issue_free;
  logic [2:0]  issue_pointer;
  logic        pick_found;
  logic [2:0]  pick_walk;

  assign issue_fire = issue_valid && !cal_block;
  assign issue_free = !issue_valid || !cal_block;

  assign cal_read_valid = {4{issue_fire}};

  // The walk with the fewest finished samples goes first, so the two walks
  // of a pair stay close and the quad buffers seldom hold a walk back; ties
  // go round robin from the walk after the last one issued.
  always_comb begin
    logic [2:0] candidate;
    logic [2:0] best_sample;
    pick_found  = 1'b0;
    pick_walk   = 3'd0;
    best_sample = 3'd7;
    for (int offset = 0; offset < 8; offset++) begin
      candidate = issue_pointer + 3'(offset);
      if (walk_eligible[candidate] && (!pick_found || walk_step[candidate].sample < best_sample)) begin
        pick_found  = 1'b1;
        pick_walk   = candidate;
        best_sample = walk_step[candidate].sample;
      end
    end
  end

  // decision of the step that leaves the loop this cycle
  logic        decide_valid;
  step_t       decide_step;
  logic        decide_continue;
  step_t       decide_next;
  logic        decide_eligible;
  logic        bypass;

  assign decide_eligible = decide_next.steps != 4'd0
                           || quad_open(decide_next.sample[2:1], quads_sent_count[decide_step.walk[2:1]]);
  assign bypass = issue_free && !pick_found && decide_valid && decide_continue && decide_eligible;

  // The walk start settles late in the cycle, so the gates of the walk state
  // open for the whole wait and the registers keep their own load condition.
  // The issue gate opens for any pending walk or decide stage, because the
  // pick is too deep for its latch and the bypass follows the containment.
  logic waiting;
  logic pending_enable;
  logic issue_enable;
  logic pending_clk;
  logic issue_clk;

  assign waiting        = fill_state == FILL_WAIT;
  assign pending_enable = waiting || decide_valid || (issue_free && walk_pending != 8'd0);
  assign issue_enable   = issue_free && (walk_pending != 8'd0 || decide_valid);

  clock_gate u_pending_gate (
    .clk         (pipeline_clk),
    .enable      (pending_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (pending_clk)
  );

  clock_gate u_issue_gate (
    .clk         (pipeline_clk),
    .enable      (issue_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending <= 8'd0;
    end else begin
      if (walks_start) begin
        walk_pending <= 8'hFF;
      end else begin
        if (issue_free && pick_found) begin
          walk_pending[pick_walk] <= 1'b0;
        end
        if (decide_valid) begin
          walk_pending[decide_step.walk] <= decide_continue && !bypass;
        end
      end
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_pointer <= 3'd0;
    end else begin
      if (issue_free) begin
        issue_valid <= pick_found || bypass;
        if (pick_found) begin
          issue_pointer <= pick_walk + 3'd1;
        end else if (bypass) begin
          issue_pointer <= decide_step.walk + 3'd1;
        end
      end
    end
  end

  for (genvar walk = 0; walk < 8; walk++) begin : g_walk
    logic walk_clk;

    clock_gate u_walk_gate (
      .clk         (pipeline_clk),
      .enable      (waiting || (decide_valid && decide_step.walk == 3'(walk))),
      .test_enable (clock_gate_test),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (walks_start) begin
        walk_step[walk].row    <= start_row[walk];
        walk_step[walk].column <= start_column;
        walk_step[walk].sample <= 3'd0;
        walk_step[walk].steps  <= 4'd0;
      end else if (decide_valid && decide_step.walk == 3'(walk)) begin
        walk_step[walk] <= decide_next;
      end
    end
  end

  // Banks 2 and 3 read the pair of the cell's own row, which issue_step
  // holds, and banks 0 and 1 share the pair at or after it.
  logic [3:0][8:0] pick_address;
  logic [3:0][8:0] bypass_address;
  logic [4:0]      issue_row_pair;
  logic [3:0][3:0] issue_word_column;

  assign pick_address   = cell_address(walk_step[pick_walk].row, walk_step[pick_walk].column);
  assign bypass_address = cell_address(decide_next.row, decide_next.column);

  always_ff @(posedge issue_clk) begin
    if (issue_free && pick_found) begin
      issue_step      <= walk_step[pick_walk];
      issue_step.walk <= pick_walk;
      issue_row_pair  <= pick_address[0][8:4];
      for (int bank = 0; bank < 4; bank++) begin
        issue_word_column[bank] <= pick_address[bank][3:0];
      end
    end else if (issue_free && bypass) begin
      issue_step     <= decide_next;
      issue_row_pair <= bypass_address[0][8:4];
      for (int bank = 0; bank < 4; bank++) begin
        issue_word_column[bank] <= bypass_address[bank][3:0];
      end
    end
  end

  assign cal_read_address[0] = {issue_row_pair, issue_word_column[0]};
  assign cal_read_address[1] = {issue_row_pair, issue_word_column[1]};
  assign cal_read_address[2] = {issue_step.row[5:1], issue_word_column[2]};
  assign cal_read_address[3] = {issue_step.row[5:1], issue_word_column[3]};

  // ==========================================================================
  // Cell test
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Read latency: sample point relative to the cell's nominal corners
  // --------------------------------------------------------------------------

  logic        read_valid   [1:3];
  /* verilator lint_off MULTIDRIVEN */
  step_t [3:1] read_step;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
      read_valid[3] <= 1'b0;
    end else begin
      read_valid[1] <= issue_fire;
      read_valid[2] <= read_valid[1];
      read_valid[3] <= read_valid[2];
    end
  end

  // Stage data loads only with its valid, and every reader qualifies it
  // with that valid.
  logic read_clk [1:3];

  clock_gate u_read_first_gate (
    .clk         (pipeline_clk),
    .enable      (issue_fire),
    .test_enable (clock_gate_test),
    .gated_clk   (read_clk[1])
  );

  clock_gate u_read_second_gate (
    .clk         (pipeline_clk),
    .enable      (read_valid[1]),
    .test_enable (clock_gate_test),
    .gated_clk   (read_clk[2])
  );

  clock_gate u_read_third_gate (
    .clk         (pipeline_clk),
    .enable      (read_valid[2]),
    .test_enable (clock_gate_test),
    .gated_clk   (read_clk[3])
  );

  always_ff @(posedge read_clk[1]) read_step[1] <= issue_step;
  always_ff @(posedge read_clk[2]) read_step[2] <= read_step[1];
  always_ff @(posedge read_clk[3]) read_step[3] <= read_step[2];

  // P = (128 i, 128 j), V0 nominal = (512 c + 256 (s mod 2) + 128, 64 (7 s + 35))
  logic signed [16:0] point_x;
  logic signed [16:0] point_y;
  logic signed [16:0] corner_x;
  logic signed [16:0] corner_y;
  logic [9:0]         corner_rows;
  logic signed [16:0] relative_x;
  logic signed [16:0] relative_y;

  assign point_x     = 17'({tile_x, read_step[2].sample, 7'd0});
  assign point_y     = 17'({tile_y, read_step[2].walk, 7'd0});
  assign corner_x    = 17'({read_step[2].column, read_step[2].row[0], 1'b1, 7'd0});
  assign corner_rows = 10'({read_step[2].row, 3'd0}) - 10'(read_step[2].row) + 10'd35;
  assign corner_y    = 17'({corner_rows, 6'd0});
  assign relative_x  = point_x - corner_x;
  assign relative_y  = point_y - corner_y;

  // Position width. A walk starts at the nominal cell of its sample, where
  // P - V0 lies in x -384 .. 448 and y -2240 .. 2624 (the strip clamps at the
  // top and bottom), or at the cell that contains the previous sample, where
  // P - V0 lies in x -384 .. 1151 and y -256 .. 703. It tests at most
  // STEP_LIMIT cells, and 15 moves of at most 512 across or 448 down add
  // 7,680 and 6,720. The corners add up to 768 and 448 and their offsets 256,
  // so an edge operand stays within 9,855 in x and 10,048 in y, and 15 bits
  // are exact while 14 are not. Beyond that the position saturates, which
  // keeps its sign, so the walk still ends by the step limit.
  localparam int POSITION_WIDTH = 15;

  // 2^14 - 1 less the corner and offset terms, so no later subtraction wraps
  localparam logic signed [16:0] RELATIVE_MAX = 17'sd15359;

  function automatic logic signed [POSITION_WIDTH-1:0] clip(input logic signed [16:0] value);
    if (value > RELATIVE_MAX) begin
      clip = POSITION_WIDTH'(RELATIVE_MAX);
    end else if (value < -RELATIVE_MAX - 17'sd1) begin
      clip = POSITION_WIDTH'(-RELATIVE_MAX - 17'sd1);
    end else begin
      clip = POSITION_WIDTH'(value);
    end
  endfunction

  logic signed [POSITION_WIDTH-1:0] clipped_x;
  logic signed [POSITION_WIDTH-1:0] clipped_y;
  logic signed [POSITION_WIDTH-1:0] base_x;
  logic signed [POSITION_WIDTH-1:0] base_y;
  logic [POSITION_WIDTH-1:7]        base_x_high;
  logic [POSITION_WIDTH-1:6]        base_y_high;
  logic                             base_x_low;
  logic                             base_y_low;

  assign clipped_x = clip(relative_x);
  assign clipped_y = clip(relative_y);

  // P and the corners lie on multiples of 128 in x and of 64 in y, so the
  // low bits of a position are all zero, or all one where it saturates high,
  // and one register holds them.
  always_ff @(posedge read_clk[3]) begin
    base_x_high <= clipped_x[POSITION_WIDTH-1:7];
    base_x_low  <= clipped_x[0];
    base_y_high <= clipped_y[POSITION_WIDTH-1:6];
    base_y_low  <= clipped_y[0];
  end

  assign base_x = {base_x_high, {7{base_x_low}}};
  assign base_y = {base_y_high, {6{base_y_low}}};

  // Calibration bank and word half of each corner. The bank of a corner is
  // {row[0] ^ down, column[0] ^ right ^ row[1] ^ (row[0] & down)} and its half
  // column[1] ^ (column[0] & right). Only the terms that read_step[3] does not
  // hold beside them have registers.
  logic [3:0][1:0] vertex_bank;
  logic [3:0]      vertex_half;
  logic [1:0]      left_bank;
  logic            right_half;

  always_ff @(posedge read_clk[3]) begin
    left_bank[0] <= read_step[2].column[0] ^ read_step[2].row[1];
    left_bank[1] <= read_step[2].column[0] ^ read_step[2].row[1] ^ read_step[2].row[0];
    right_half   <= read_step[2].column[1] ^ read_step[2].column[0];
  end

  assign vertex_bank[0] = {read_step[3].row[0], left_bank[0]};
  assign vertex_bank[1] = {read_step[3].row[0], !left_bank[0]};
  assign vertex_bank[2] = {!read_step[3].row[0], left_bank[1]};
  assign vertex_bank[3] = {!read_step[3].row[0], !left_bank[1]};
  assign vertex_half[0] = read_step[3].column[1];
  assign vertex_half[1] = right_half;
  assign vertex_half[2] = read_step[3].column[1];
  assign vertex_half[3] = right_half;

  // P minus each nominal corner; V1 = V0 + (512, 0), V2 = V0 + (+-256, 448), V3 = V2 + (512, 0)
  logic signed [POSITION_WIDTH-1:0] nominal_x [4];
  logic signed [POSITION_WIDTH-1:0] nominal_y [4];

  always_comb begin
    nominal_x[0] = base_x;
    nominal_x[1] = base_x - 15'sd512;
    nominal_x[2] = read_step[3].row[0] ? base_x + 15'sd256 : base_x - 15'sd256;
    nominal_x[3] = read_step[3].row[0] ? base_x - 15'sd256 : base_x - 15'sd768;
    nominal_y[0] = base_y;
    nominal_y[1] = base_y;
    nominal_y[2] = base_y - 15'sd448;
    nominal_y[3] = base_y - 15'sd448;
  end

  // --------------------------------------------------------------------------
  // Calibrated corners and edge deltas
  // --------------------------------------------------------------------------

  // offsets saturated to -256 .. 255
  function automatic logic signed [8:0] saturate(input logic [9:0] field);
    case (field[9:8])
      2'b01:   saturate = 9'sd255;
      2'b10:   saturate = -9'sd256;
      default: saturate = field[8:0];
    endcase
  endfunction

  logic signed [8:0] offset_x [4];
  logic signed [8:0] offset_y [4];

  // the gain fields are the sampler's
  always_comb begin
    logic [19:0] entry;
    for (int vertex = 0; vertex < 4; vertex++) begin
      if (vertex_half[vertex]) begin
        entry = cal_read_data[vertex_bank[vertex]][51:32];
      end else begin
        entry = cal_read_data[vertex_bank[vertex]][19:0];
      end
      offset_x[vertex] = saturate(entry[9:0]);
      offset_y[vertex] = saturate(entry[19:10]);
    end
  end

  // edges: top V0-V1, right V1-V3, bottom V3-V2, left V2-V0, diagonal V1-V2 (even) or V0-V3 (odd)
  localparam int TOP      = 0;
  localparam int RIGHT    = 1;
  localparam int BOTTOM   = 2;
  localparam int LEFT     = 3;
  localparam int DIAGONAL = 4;

  logic        edge_valid;
  step_t       edge_step;
  logic        product_valid;
  step_t       product_step;
  logic signed [10:0] edge_delta_x [EDGES];
  logic signed [10:0] edge_delta_y [EDGES];
  logic signed [POSITION_WIDTH-1:0] edge_start_x [EDGES];
  logic signed [POSITION_WIDTH-1:0] edge_start_y [EDGES];

  // A nominal edge is at most 512 across and 448 down, so with two offsets
  // every delta lies in -1023 .. 1023.
  function automatic logic signed [10:0] delta(input logic signed [10:0] nominal,
                                               input logic signed [8:0] to_offset,
                                               input logic signed [8:0] from_offset);
    delta = nominal + 11'(to_offset) - 11'(from_offset);
  endfunction

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= read_valid[3];
    end
  end

  logic edge_clk;

  clock_gate u_edge_gate (
    .clk         (pipeline_clk),
    .enable      (read_valid[3]),
    .test_enable (clock_gate_test),
    .gated_clk   (edge_clk)
  );

  if (TRIANGLES == 2) begin : g_cell_edges
    always_ff @(posedge edge_clk) begin
      logic odd;
      odd = read_step[3].row[0];
      edge_step <= read_step[3];

      edge_delta_x[TOP]    <= delta(11'sd512, offset_x[1], offset_x[0]);
      edge_delta_y[TOP]    <= delta(11'sd0, offset_y[1], offset_y[0]);
      edge_start_x[TOP]    <= nominal_x[0] - POSITION_WIDTH'(offset_x[0]);
      edge_start_y[TOP]    <= nominal_y[0] - POSITION_WIDTH'(offset_y[0]);

      edge_delta_x[RIGHT]  <= delta(odd ? -11'sd256 : 11'sd256, offset_x[3], offset_x[1]);
      edge_delta_y[RIGHT]  <= delta(11'sd448, offset_y[3], offset_y[1]);
      edge_start_x[RIGHT]  <= nominal_x[1] - POSITION_WIDTH'(offset_x[1]);
      edge_start_y[RIGHT]  <= nominal_y[1] - POSITION_WIDTH'(offset_y[1]);

      edge_delta_x[BOTTOM] <= delta(-11'sd512, offset_x[2], offset_x[3]);
      edge_delta_y[BOTTOM] <= delta(11'sd0, offset_y[2], offset_y[3]);
      edge_start_x[BOTTOM] <= nominal_x[3] - POSITION_WIDTH'(offset_x[3]);
      edge_start_y[BOTTOM] <= nominal_y[3] - POSITION_WIDTH'(offset_y[3]);

      edge_delta_x[LEFT]   <= delta(odd ? 11'sd256 : -11'sd256, offset_x[0], offset_x[2]);
      edge_delta_y[LEFT]   <= delta(-11'sd448, offset_y[0], offset_y[2]);
      edge_start_x[LEFT]   <= nominal_x[2] - POSITION_WIDTH'(offset_x[2]);
      edge_start_y[LEFT]   <= nominal_y[2] - POSITION_WIDTH'(offset_y[2]);

      if (odd) begin
        edge_delta_x[DIAGONAL] <= delta(11'sd256, offset_x[3], offset_x[0]);
        edge_delta_y[DIAGONAL] <= delta(11'sd448, offset_y[3], offset_y[0]);
        edge_start_x[DIAGONAL] <= nominal_x[0] - POSITION_WIDTH'(offset_x[0]);
        edge_start_y[DIAGONAL] <= nominal_y[0] - POSITION_WIDTH'(offset_y[0]);
      end else begin
        edge_delta_x[DIAGONAL] <= delta(-11'sd256, offset_x[2], offset_x[1]);
        edge_delta_y[DIAGONAL] <= delta(11'sd448, offset_y[2], offset_y[1]);
        edge_start_x[DIAGONAL] <= nominal_x[1] - POSITION_WIDTH'(offset_x[1]);
        edge_start_y[DIAGONAL] <= nominal_y[1] - POSITION_WIDTH'(offset_y[1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge functions
  // --------------------------------------------------------------------------

  logic [EDGES-1:0][20:0] edge_weight;
  logic [EDGES-1:0][20:0] edge_weight_reverse;
  logic [EDGES-1:0]       edge_accept;
  logic [EDGES-1:0]       edge_accept_reverse;

  logic product_clk;
  logic decide_clk;

  clock_gate u_product_gate (
    .clk         (pipeline_clk),
    .enable      (edge_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (product_clk)
  );

  clock_gate u_decide_gate (
    .clk         (pipeline_clk),
    .enable      (product_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (decide_clk)
  );

  for (genvar index = 0; index < EDGES; index++) begin : g_edge
    locator_edge #(
      .POSITION_WIDTH (POSITION_WIDTH)
    ) u_edge (
      .product_clk    (product_clk),
      .weight_clk     (decide_clk),
      .delta_x        (edge_delta_x[index]),
      .delta_y        (edge_delta_y[index]),
      .offset_x       (edge_start_x[index]),
      .offset_y       (edge_start_y[index]),
      .weight         (edge_weight[index]),
      .weight_reverse (edge_weight_reverse[index]),
      .accept_forward (edge_accept[index]),
      .accept_reverse (edge_accept_reverse[index])
    );
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      decide_valid  <= 1'b0;
    end else begin
      product_valid <= edge_valid;
      decide_valid  <= product_valid;
    end
  end

  always_ff @(posedge product_clk) product_step <= edge_step;
  always_ff @(posedge decide_clk)  decide_step  <= product_step;

  // ==========================================================================
  // Decision
  // ==========================================================================

  // Triangle a holds the forward diagonal and the left edge, triangle b the
  // reverse diagonal and the right edge; the top and bottom edges swap between
  // even and odd strips.
  logic decide_odd;
  logic inside_first;
  logic inside_second;
  logic contained;
  logic [3:0] outer_fail;
  logic [3:0] outer_open;
  logic move_top;
  logic move_bottom;
  logic move_left;
  logic move_right;
  logic on_hull;
  logic step_limit;
  logic sample_end;

  assign decide_odd = decide_step.row[0];

  if (TRIANGLES == 2) begin : g_cell_decision
    assign inside_first  = edge_accept[DIAGONAL] && edge_accept[LEFT]
                           && (decide_odd ? edge_accept[BOTTOM] : edge_accept[TOP]);
    assign inside_second = edge_accept_reverse[DIAGONAL] && edge_accept[RIGHT]
                           && (decide_odd ? edge_accept[TOP] : edge_accept[BOTTOM]);
    assign contained     = inside_first || inside_second;
    assign outer_fail    = ~{edge_accept[RIGHT], edge_accept[LEFT], edge_accept[BOTTOM], edge_accept[TOP]};

    // A cell whose outer edges all accept yet holds the point in neither
    // triangle is folded, and the sample is absent as on the hull.
    assign on_hull = outer_open == 4'b0000;
  end

  // failing outer edges that have a cell beyond them
  assign outer_open[0] = outer_fail[0] && decide_step.row != 6'd0;
  assign outer_open[1] = outer_fail[1] && decide_step.row != 6'd62;
  assign outer_open[2] = outer_fail[2] && decide_step.column != 6'd0;
  assign outer_open[3] = outer_fail[3] && decide_step.column != 6'd62;

  assign move_top    = outer_open[0];
  assign move_bottom = !outer_open[0] && outer_open[1];
  assign move_left   = outer_open[1:0] == 2'b00 && outer_open[2];
  assign move_right  = outer_open[2:0] == 3'b000 && outer_open[3];

  assign step_limit = decide_step.steps == 4'd15;
  assign sample_end = contained || on_hull || step_limit;

  assign step_fault = decide_valid && !contained && !on_hull && step_limit;

  // A walk cut off at the step limit still makes its last move, so the next
  // sample starts from the cell beyond it.
  always_comb begin
    decide_next     = decide_step;
    decide_continue = 1'b1;
    if (!contained) begin
      if (move_top) begin
        decide_next.row = decide_step.row - 6'd1;
      end else if (move_bottom) begin
        decide_next.row = decide_step.row + 6'd1;
      end else if (move_left) begin
        decide_next.column = decide_step.column - 6'd1;
      end else if (move_right) begin
        decide_next.column = decide_step.column + 6'd1;
      end
    end
    if (sample_end) begin
      decide_next.sample = decide_step.sample + 3'd1;
      decide_next.steps  = 4'd0;
      decide_continue    = decide_step.sample != 3'd7;
    end else begin
      decide_next.steps = decide_step.steps + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Span rule
  // --------------------------------------------------------------------------

  // rows s and s + 1 must lie in base .. base + 21
  logic span_bad;

  assign span_bad   = 7'(decide_step.row) < base_row || 8'(decide_step.row) > 8'(base_row) + 8'd20;
  assign span_fault = decide_valid && contained && span_bad;

  // ==========================================================================
  // Blend
  // ==========================================================================

  // corners of the triangle in vertex order (A, B, C) with their weights
  // even a: V0 V1 V2, even b: V1 V3 V2, odd a: V0 V3 V2, odd b: V0 V1 V3
  logic             record_valid;
  logic             record_present;
  logic [4:0]       record_tag;
  logic [2:0][20:0] record_weight;
  logic [2:0][1:0]  record_bank;
  logic [2:0][1:0]  corner;
  logic [2:0][20:0] weight;
  logic [1:0]       unused_corner;

  if (TRIANGLES == 2) begin : g_cell_corners
    always_comb begin
      case ({decide_odd, inside_first})
        2'b01: begin
          corner = {2'd2, 2'd1, 2'd0};
          weight = {edge_weight[TOP], edge_weight[LEFT], edge_weight[DIAGONAL]};
          unused_corner = 2'd3;
        end
        2'b00: begin
          corner = {2'd2, 2'd3, 2'd1};
          weight = {edge_weight[RIGHT], edge_weight_reverse[DIAGONAL], edge_weight[BOTTOM]};
          unused_corner = 2'd0;
        end
        2'b11: begin
          corner = {2'd2, 2'd3, 2'd0};
          weight = {edge_weight[DIAGONAL], edge_weight[LEFT], edge_weight[BOTTOM]};
          unused_corner = 2'd1;
        end
        default: begin
          corner = {2'd3, 2'd1, 2'd0};
          weight = {edge_weight[TOP], edge_weight_reverse[DIAGONAL], edge_weight[RIGHT]};
          unused_corner = 2'd2;
        end
      endcase
    end
  end

  // ==========================================================================
  // One triangle a step
  // ==========================================================================

  // With TRIANGLES = 1 a step tests one triangle of the cell, so the walk
  // also holds its triangle and whether it came across the diagonal. It
  // crosses the first open outer edge of the triangle, else the diagonal, and
  // a sample is absent on the hull only once both triangles of the cell have
  // no open edge.
  if (TRIANGLES == 1) begin : g_triangle
    typedef struct packed {
      logic crossed;
      logic half;
    } triangle_t;

    triangle_t [7:0] walk_triangle;
    triangle_t       issue_triangle;
    triangle_t       read_triangle [1:3];
    triangle_t       edge_triangle;
    triangle_t       product_triangle;
    triangle_t       decide_triangle;
    triangle_t       next_triangle;

    // corners A, B, C as in the cell's table
    function automatic logic [2:0][1:0] triangle_corner(input logic odd, input logic half);
      case ({odd, half})
        2'b00:   triangle_corner = {2'd2, 2'd1, 2'd0};
        2'b01:   triangle_corner = {2'd2, 2'd3, 2'd1};
        2'b10:   triangle_corner = {2'd2, 2'd3, 2'd0};
        default: triangle_corner = {2'd3, 2'd1, 2'd0};
      endcase
    endfunction

    // nominal corner relative to V0
    function automatic logic signed [10:0] nominal_corner_x(input logic [1:0] vertex, input logic odd);
      case (vertex)
        2'd0:    nominal_corner_x = 11'sd0;
        2'd1:    nominal_corner_x = 11'sd512;
        2'd2:    nominal_corner_x = odd ? -11'sd256 : 11'sd256;
        default: nominal_corner_x = odd ? 11'sd256 : 11'sd768;
      endcase
    endfunction

    function automatic logic signed [10:0] nominal_corner_y(input logic [1:0] vertex);
      nominal_corner_y = vertex[1] ? 11'sd448 : 11'sd0;
    endfunction

    // ------------------------------------------------------------------------
    // Triangle of each walk and stage
    // ------------------------------------------------------------------------

    always_ff @(posedge pipeline_clk) begin
      if (walks_start) begin
        walk_triangle <= '0;
      end else if (decide_valid) begin
        walk_triangle[decide_step.walk] <= next_triangle;
      end
      if (issue_free && pick_found) begin
        issue_triangle <= walk_triangle[pick_walk];
      end else if (issue_free && bypass) begin
        issue_triangle <= next_triangle;
      end
      read_triangle[1] <= issue_triangle;
      read_triangle[2] <= read_triangle[1];
      read_triangle[3] <= read_triangle[2];
      edge_triangle    <= read_triangle[3];
      product_triangle <= edge_triangle;
      decide_triangle  <= product_triangle;
    end

    // ------------------------------------------------------------------------
    // Edges A-B, B-C and C-A
    // ------------------------------------------------------------------------

    always_ff @(posedge edge_clk) begin
      logic            odd;
      logic [2:0][1:0] vertex;
      logic [1:0]      head;
      logic [1:0]      tail;
      odd    = read_step[3].row[0];
      vertex = triangle_corner(odd, read_triangle[3].half);
      edge_step <= read_step[3];
      for (int index = 0; index < 3; index++) begin
        tail = vertex[index];
        head = vertex[(index + 1) % 3];
        edge_delta_x[index] <= delta(nominal_corner_x(head, odd) - nominal_corner_x(tail, odd),
                                     offset_x[head], offset_x[tail]);
        edge_delta_y[index] <= delta(nominal_corner_y(head) - nominal_corner_y(tail),
                                     offset_y[head], offset_y[tail]);
        edge_start_x[index] <= nominal_x[tail] - POSITION_WIDTH'(offset_x[tail]);
        edge_start_y[index] <= nominal_y[tail] - POSITION_WIDTH'(offset_y[tail]);
      end
    end

    // ------------------------------------------------------------------------
    // Decision and next triangle
    // ------------------------------------------------------------------------

    // the edges of the other triangle count as accepting
    logic [4:0] accept;

    always_comb begin
      accept = '1;
      case ({decide_odd, decide_triangle.half})
        2'b00:   {accept[LEFT], accept[DIAGONAL], accept[TOP]}    = edge_accept;
        2'b01:   {accept[DIAGONAL], accept[BOTTOM], accept[RIGHT]} = edge_accept;
        2'b10:   {accept[LEFT], accept[BOTTOM], accept[DIAGONAL]} = edge_accept;
        default: {accept[DIAGONAL], accept[RIGHT], accept[TOP]}    = edge_accept;
      endcase
    end

    assign contained  = &edge_accept;
    assign outer_fail = ~{accept[RIGHT], accept[LEFT], accept[BOTTOM], accept[TOP]};
    assign on_hull    = outer_open == 4'b0000 && decide_triangle.crossed;

    // Across the top edge the walk enters the triangle that holds the bottom
    // edge of the strip above, which is a in an odd strip and b in an even one.
    always_comb begin
      next_triangle = '{crossed: 1'b0, half: decide_triangle.half};
      if (!contained) begin
        if (move_top) begin
          next_triangle.half = decide_odd;
        end else if (move_bottom) begin
          next_triangle.half = !decide_odd;
        end else if (move_left) begin
          next_triangle.half = 1'b1;
        end else if (move_right) begin
          next_triangle.half = 1'b0;
        end else if (!decide_triangle.crossed) begin
          next_triangle = '{crossed: 1'b1, half: !decide_triangle.half};
        end
      end
      if (sample_end) begin
        next_triangle.crossed = 1'b0;
      end
    end

    // ------------------------------------------------------------------------
    // Corners for the blend
    // ------------------------------------------------------------------------

    always_comb begin
      corner = triangle_corner(decide_odd, decide_triangle.half);
      weight = {edge_weight[0], edge_weight[2], edge_weight[1]};
      case ({decide_odd, decide_triangle.half})
        2'b00:   unused_corner = 2'd3;
        2'b01:   unused_corner = 2'd0;
        2'b10:   unused_corner = 2'd1;
        default: unused_corner = 2'd2;
      endcase
    end
  end

  // The core values are read three cycles after the record, so they arrive
  // with the shares and need no delay stages of their own.
  logic [3:0] fetch_valid  [3];
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][5:0] fetch_row;
  logic [2:0][5:0] fetch_column;
  /* verilator lint_on MULTIDRIVEN */

  // Every valid bit here is zero again once the decide stage and these
  // registers are all empty, so the gate opens only while one of them is set.
  logic valid_clk;
  logic record_clk;
  logic fetch_clk [1:3];

  clock_gate u_valid_gate (
    .clk         (pipeline_clk),
    .enable      (decide_valid || record_valid || fetch_valid[0] != 4'd0 || fetch_valid[1] != 4'd0
                  || fetch_valid[2] != 4'd0 || val_read_valid != 4'd0),
    .test_enable (clock_gate_test),
    .gated_clk   (valid_clk)
  );

  clock_gate u_record_gate (
    .clk         (pipeline_clk),
    .enable      (decide_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (record_clk)
  );

  clock_gate u_fetch_first_gate (
    .clk         (pipeline_clk),
    .enable      (fetch_valid[0] != 4'd0),
    .test_enable (clock_gate_test),
    .gated_clk   (fetch_clk[1])
  );

  clock_gate u_fetch_second_gate (
    .clk         (pipeline_clk),
    .enable      (fetch_valid[1] != 4'd0),
    .test_enable (clock_gate_test),
    .gated_clk   (fetch_clk[2])
  );

  clock_gate u_fetch_third_gate (
    .clk         (pipeline_clk),
    .enable      (fetch_valid[2] != 4'd0),
    .test_enable (clock_gate_test),
    .gated_clk   (fetch_clk[3])
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      fetch_valid[0] <= 4'd0;
      fetch_valid[1] <= 4'd0;
      fetch_valid[2] <= 4'd0;
      val_read_valid <= 4'd0;
    end else begin
      record_valid <= decide_valid && sample_end;
      for (int bank = 0; bank < 4; bank++) begin
        fetch_valid[0][bank] <= decide_valid && contained && !span_bad
                                && unused_corner != {decide_step.row[0] ^ bank[1], decide_step.column[0] ^ bank[0]};
      end
      fetch_valid[1] <= fetch_valid[0];
      fetch_valid[2] <= fetch_valid[1];
      val_read_valid <= fetch_valid[2];
    end
  end

  // core values: bank 2 (r mod 2) + (c mod 2)
  always_ff @(posedge record_clk) begin
    record_present <= contained && !span_bad;
    record_tag     <= {decide_step.walk, decide_step.sample[1:0]};
    record_weight  <= weight;
    for (int slot = 0; slot < 3; slot++) begin
      record_bank[slot] <= {decide_step.row[0] ^ corner[slot][1], decide_step.column[0] ^ corner[slot][0]};
    end
    fetch_row[0]    <= decide_step.row;
    fetch_column[0] <= decide_step.column;
  end

  always_ff @(posedge fetch_clk[1]) begin
    fetch_row[1]    <= fetch_row[0];
    fetch_column[1] <= fetch_column[0];
  end

  always_ff @(posedge fetch_clk[2]) begin
    fetch_row[2]    <= fetch_row[1];
    fetch_column[2] <= fetch_column[1];
  end

  // The value ring compares the row with its valid rows in every cycle, but
  // only the banks read with a valid reach the blend. Banks 0 and 1 read the
  // even row at or after the fetched one and banks 2 and 3 the odd row, banks
  // 0 and 2 the even column and banks 1 and 3 the odd column, so each pair of
  // banks shares one register and the lowest bit is a constant.
  logic [4:0] even_row;
  logic [4:0] odd_row;
  logic [4:0] even_column;
  logic [4:0] odd_column;

  always_ff @(posedge fetch_clk[3]) begin
    even_row    <= fetch_row[2][5:1] + 5'(fetch_row[2][0]);
    odd_row     <= fetch_row[2][5:1];
    even_column <= fetch_column[2][5:1] + 5'(fetch_column[2][0]);
    odd_column  <= fetch_column[2][5:1];
  end

  assign val_read_row[0]    = {even_row, 1'b0};
  assign val_read_row[1]    = {even_row, 1'b0};
  assign val_read_row[2]    = {odd_row, 1'b1};
  assign val_read_row[3]    = {odd_row, 1'b1};
  assign val_read_column[0] = {even_column, 1'b0};
  assign val_read_column[1] = {odd_column, 1'b1};
  assign val_read_column[2] = {even_column, 1'b0};
  assign val_read_column[3] = {odd_column, 1'b1};

  logic        sample_valid;
  logic [4:0]  sample_tag;
  logic [29:0] sample_value;

  locator_blend #(
    .TAG_WIDTH (5)
  ) u_blend (
    .clk             (pipeline_clk),
    .rst_n           (rst_n),
    .clock_gate_test (clock_gate_test),
    .record_valid    (record_valid),
    .record_present  (record_present),
    .record_tag      (record_tag),
    .record_weight   (record_weight),
    .record_bank     (record_bank),
    .val_read_data   (val_read_data),
    .border_color    (border_color),
    .sample_valid    (sample_valid),
    .sample_tag      (sample_tag),
    .sample_value    (sample_value)
  );

  // ==========================================================================
  // Quads
  // ==========================================================================

  locator_quads u_quads (
    .clk             (pipeline_clk),
    .rst_n           (rst_n),
    .clock_gate_test (clock_gate_test),
    .waiting         (waiting),
    .start           (walks_start),
    .slot            (tile_slot),
    .write_valid     (sample_valid),
    .write_walk      (sample_tag[4:2]),
    .write_sample    (sample_tag[1:0]),
    .write_value     (sample_value),
    .sent            (quads_sent_count),
    .all_sent        (quads_sent),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_beat       (quad_beat),
    .quad_slot       (quad_slot),
    .quad_index      (quad_index),
    .quad_data       (quad_data)
  );

endmodule
