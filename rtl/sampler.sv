// ============================================================================
// sampler.sv
// Core sampler, bilinear pick and flat-field gain
// ============================================================================

module sampler #(
  parameter int WRITE_CREDITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clock_gate_test,

  input  logic                  run,
  input  logic                  frame_done,
  input  logic [6:0]            base_row,
  input  logic                  pix_reset_event,
  input  logic [29:0]           border_color,
  output logic                  frame_error,
  output logic                  window_busy,
  output logic                  window_taken,

  // sensor ring
  input  logic                  head_valid,
  input  logic                  head_start,
  input  logic                  head_parity,
  input  logic                  next_valid,
  input  logic                  next_start,
  output logic                  line_free,
  output logic                  pixel_read,
  output logic [8:0]            pixel_read_x,
  input  logic [1:0][29:0]      even_row_pixels,
  input  logic [1:0][29:0]      odd_row_pixels,

  // calibration store
  output logic                  sample_request,
  output logic [5:0]            sample_row,
  output logic [3:0]            sample_group,
  input  logic                  sample_grant,
  input  logic [3:0][63:0]      cal_read_data,

  // core value ring
  output logic                  value_write,
  output logic [5:0]            value_write_row,
  output logic [5:0]            value_write_column,
  output logic [29:0]           value_write_data,
  input  logic                  value_write_done,
  output logic [6:0]            window_rows_complete,
  output logic [6:0]            window_rows_valid
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DISCARD,
    S_CHECK,
    S_VISIT,
    S_FREE,
    S_DRAIN,
    S_FLUSH
  } state_t;

  state_t      state;
  state_t      state_next;

  // --------------------------------------------------------------------------
  // Window and line state
  // --------------------------------------------------------------------------

  // The rows of a window stay visible to the locator until frame_done, which
  // releases them and lets the next window start.
  logic        released;
  logic        ended_early;

  // The window's first line keeps its start mark until it is freed, so any
  // other start mark belongs to the next window.
  logic        start_entry_pending;

  // pass_row and pass_phase split line - 31 into sevens: pass_row is the
  // highest lattice row with cores that can lie on the line.
  logic [8:0]  line;
  logic        pass_active;
  logic [6:0]  pass_row;
  logic [2:0]  pass_phase;
  logic [6:0]  rows_done;
  logic        top_parity;

  logic        head_current;
  logic        low_visit;
  logic        high_visit;
  logic        any_visit;
  logic [6:0]  highest_row;
  logic [7:0]  span_limit;
  logic        span_ok;
  logic        last_line;
  logic        window_start;
  logic        early_end;
  logic        visit_start;
  logic        advance;
  logic        visits_drained;

  // lattice rows whose cores can have y0 on this line
  assign low_visit   = pass_active & (pass_phase == 3'd0) & (pass_row != 7'd0) & (pass_row <= 7'd64);
  assign high_visit  = pass_active & (pass_row <= 7'd63);
  assign any_visit   = (low_visit | high_visit) & ~released;
  assign highest_row = high_visit ? pass_row : pass_row - 7'd1;
  assign span_limit  = {1'b0, base_row} + 8'd23;
  assign span_ok     = {1'b0, highest_row} <= span_limit;

  // The head of the ring is the line being sampled and the next entry is the
  // line below it. A start mark on the head, or on the next entry while the
  // head still has cores to sample, ends the window early.
  assign head_current = head_valid & ~(head_start & ~start_entry_pending);
  assign last_line    = line == 9'd511;
  assign window_start = (state == S_IDLE) & head_valid & run & head_start & released;
  assign window_taken = ~released;
  assign advance      = state == S_FREE;
  assign early_end    = (pix_reset_event & window_busy & (state != S_DRAIN) & (state != S_FLUSH))
                      | ((state == S_CHECK) & head_valid & ~head_current)
                      | ((state == S_CHECK) & head_current & any_visit & next_valid & next_start);

  // line sequence
  always_comb begin
    state_next  = state;
    visit_start = 1'b0;
    if (early_end) begin
      state_next = S_DRAIN;
    end else begin
      case (state)
        S_IDLE: begin
          if (window_start) begin
            state_next = S_CHECK;
          end else if (head_valid && (!run || !head_start)) begin
            state_next = S_DISCARD;
          end
        end
        S_DISCARD: begin
          state_next = S_IDLE;
        end
        S_CHECK: begin
          if (head_current && !any_visit) begin
            state_next = S_FREE;
          end else if (head_current && next_valid && span_ok) begin
            visit_start = 1'b1;
            state_next  = S_VISIT;
          end
        end
        S_VISIT: begin
          if (visits_drained) begin
            state_next = S_FREE;
          end
        end
        S_FREE: begin
          state_next = last_line ? S_IDLE : S_CHECK;
        end
        S_DRAIN: begin
          if (head_current) begin
            state_next = S_FLUSH;
          end else if (visits_drained) begin
            state_next = S_IDLE;
          end
        end
        S_FLUSH: begin
          state_next = S_DRAIN;
        end
        default: begin
          state_next = S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= S_IDLE;
      released            <= 1'b1;
      ended_early         <= 1'b0;
      start_entry_pending <= 1'b0;
      top_parity          <= 1'b0;
      line_free           <= 1'b0;
      frame_error         <= 1'b0;
      window_busy         <= 1'b0;
    end else begin
      state       <= state_next;
      line_free   <= (state_next == S_FREE) | (state_next == S_DISCARD) | (state_next == S_FLUSH);
      frame_error <= early_end;
      window_busy <= state_next != S_IDLE && state_next != S_DISCARD;

      if (window_start) begin
        released <= 1'b0;
      end else if (frame_done) begin
        released <= 1'b1;
      end

      if (window_start) begin
        ended_early <= 1'b0;
      end else if (early_end) begin
        ended_early <= 1'b1;
      end

      // a pixel reset empties the ring, the window's first line with it
      if (window_start) begin
        start_entry_pending <= 1'b1;
      end else if (state == S_FREE || state == S_FLUSH || pix_reset_event) begin
        start_entry_pending <= 1'b0;
      end

      if (visit_start) begin
        top_parity <= head_parity;
      end
    end
  end

  // line count and lattice pass
  logic line_enable;
  logic line_clk;

  assign line_enable = window_start | advance;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line        <= 9'd0;
      pass_active <= 1'b0;
      pass_row    <= 7'd0;
      pass_phase  <= 3'd0;
      rows_done   <= 7'd0;
    end else if (window_start) begin
      line        <= 9'd0;
      pass_active <= 1'b0;
      pass_row    <= 7'd0;
      pass_phase  <= 3'd0;
      rows_done   <= 7'd0;
    end else begin
      line <= line + 9'd1;
      if (line == 9'd30) begin
        pass_active <= 1'b1;
        pass_row    <= 7'd0;
        pass_phase  <= 3'd0;
      end else if (pass_active && pass_phase == 3'd6) begin
        pass_row   <= pass_row + 7'd1;
        pass_phase <= 3'd0;
      end else if (pass_active) begin
        pass_phase <= pass_phase + 3'd1;
      end
      // the last visit of a lattice row completes it
      if (low_visit) begin
        rows_done <= pass_row;
      end
    end
  end

  // lattice rows seen by the locator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_rows_complete <= 7'd0;
      window_rows_valid    <= 7'd0;
    end else if (released) begin
      window_rows_complete <= 7'd0;
      window_rows_valid    <= 7'd0;
    end else begin
      window_rows_complete <= ended_early ? 7'd64 : rows_done;
      window_rows_valid    <= rows_done;
    end
  end

  // --------------------------------------------------------------------------
  // Calibration fetch, four cores of one row a read
  // --------------------------------------------------------------------------

  logic        fetch_more;
  logic [5:0]  fetch_row;
  logic        fetch_first;
  logic [2:0]  fetch_target;
  logic [3:0]  fetch_group;
  logic        second_pending;
  logic [5:0]  second_row;
  logic        second_first;
  logic [2:0]  second_target;
  logic        fetch_in_flight;
  logic        flight_first;
  logic [2:0]  flight_target;
  logic [2:0]  grant_delay;
  logic        fetch_issue;
  logic        fetch_capture;

  logic        group_valid;
  logic [1:0]  group_index;
  logic [5:0]  group_row;
  logic [3:0]  group_column;
  logic        group_first;
  logic [2:0]  group_target;
  logic [3:0][31:0] group_entry;
  logic        group_last;
  logic        issue;

  logic [1:0]  even_bank;
  logic [1:0]  odd_bank;

  // the next group is asked for while the last core of this one issues
  assign group_last    = issue & (group_index == 2'd3);
  assign fetch_issue   = (state == S_VISIT) & fetch_more & ~sample_request & ~fetch_in_flight & (~group_valid | group_last);
  assign fetch_capture = grant_delay[2] & (state == S_VISIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_more      <= 1'b0;
      fetch_row       <= 6'd0;
      fetch_first     <= 1'b0;
      fetch_target    <= 3'd0;
      fetch_group     <= 4'd0;
      second_pending  <= 1'b0;
      second_row      <= 6'd0;
      second_first    <= 1'b0;
      second_target   <= 3'd0;
      sample_request  <= 1'b0;
      sample_row      <= 6'd0;
      sample_group    <= 4'd0;
      flight_first    <= 1'b0;
      flight_target   <= 3'd0;
      fetch_in_flight <= 1'b0;
      grant_delay     <= 3'd0;
      group_valid     <= 1'b0;
      group_index     <= 2'd0;
      group_row       <= 6'd0;
      group_column    <= 4'd0;
      group_first     <= 1'b0;
      group_target    <= 3'd0;
    end else begin
      // visit list of the line, the lower row first
      if (visit_start) begin
        fetch_more    <= 1'b1;
        fetch_group   <= 4'd0;
        second_row    <= pass_row[5:0];
        second_first  <= pass_phase == 3'd0;
        second_target <= pass_phase - 3'd4;
        if (low_visit) begin
          fetch_row      <= pass_row[5:0] - 6'd1;
          fetch_first    <= 1'b0;
          fetch_target   <= 3'd3;
          second_pending <= high_visit;
        end else begin
          fetch_row      <= pass_row[5:0];
          fetch_first    <= pass_phase == 3'd0;
          fetch_target   <= pass_phase - 3'd4;
          second_pending <= 1'b0;
        end
      end else if (early_end) begin
        fetch_more     <= 1'b0;
        second_pending <= 1'b0;
      end else if (fetch_issue) begin
        fetch_group <= fetch_group + 4'd1;
        if (fetch_group == 4'd15) begin
          fetch_more     <= second_pending;
          second_pending <= 1'b0;
          fetch_row      <= second_row;
          fetch_first    <= second_first;
          fetch_target   <= second_target;
        end
      end

      // request held until granted
      if (fetch_issue) begin
        sample_request <= 1'b1;
        sample_row     <= fetch_row;
        sample_group   <= fetch_group;
        flight_first   <= fetch_first;
        flight_target  <= fetch_target;
      end else if (sample_grant) begin
        sample_request <= 1'b0;
      end

      if (fetch_issue) begin
        fetch_in_flight <= 1'b1;
      end else if (grant_delay[2]) begin
        fetch_in_flight <= 1'b0;
      end
      grant_delay <= {grant_delay[1:0], sample_grant};

      // an early end drops the group, also one arriving in that cycle
      if (early_end) begin
        group_valid <= 1'b0;
      end else if (fetch_capture) begin
        group_valid  <= 1'b1;
        group_index  <= 2'd0;
        group_row    <= sample_row;
        group_column <= sample_group;
        group_first  <= flight_first;
        group_target <= flight_target;
      end else if (group_last) begin
        group_valid <= 1'b0;
      end else if (issue) begin
        group_index <= group_index + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  // The datapath registers have no reset. Their clock runs from the cycle
  // after a window starts until the window has ended and drained, which is
  // while window_busy is set.
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (window_busy),
    .test_enable (clock_gate_test),
    .gated_clk   (datapath_clk)
  );

  // entries of row r: even columns in bank 2 (r mod 2) + r bit 1, odd columns in the other
  assign even_bank = {sample_row[0], sample_row[1]};
  assign odd_bank  = {sample_row[0], ~sample_row[1]};

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (datapath_clk),
    .enable      (fetch_capture),
    .test_enable (clock_gate_test),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    group_entry[0] <= cal_read_data[even_bank][31:0];
    group_entry[1] <= cal_read_data[odd_bank][31:0];
    group_entry[2] <= cal_read_data[even_bank][63:32];
    group_entry[3] <= cal_read_data[odd_bank][63:32];
  end

  // --------------------------------------------------------------------------
  // Core issue
  // --------------------------------------------------------------------------

  logic [31:0] entry;
  logic [5:0]  column;
  logic [8:0]  offset_x;
  logic [8:0]  offset_y;
  logic [11:0] gain;
  logic        line_match;
  logic        write_core;
  logic [9:0]  nominal_x;
  logic [9:0]  first_x;
  logic        x_inside;
  logic        sampled;
  logic [2:0]  credits;
  logic [1:0]  issue_gap;
  logic        stall;

  // offsets saturated to -256 .. 255
  function automatic logic [8:0] saturate_offset(input logic [9:0] offset);
    if (offset[9] && !offset[8]) begin
      return 9'h100;
    end else if (!offset[9] && offset[8]) begin
      return 9'h0ff;
    end else begin
      return offset[8:0];
    end
  endfunction

  // A written core takes three cycles, one for each channel, so the next
  // written core issues at the earliest three cycles later.
  assign entry      = group_entry[group_index];
  assign column     = {group_column, group_index};
  assign offset_x   = saturate_offset(entry[9:0]);
  assign offset_y   = saturate_offset(entry[19:10]);
  assign gain       = entry[31:20];
  assign line_match = offset_y[8:6] == group_target;
  assign write_core = group_first | line_match;
  assign nominal_x  = {1'b0, column, group_row[0], 2'b10};
  assign first_x    = nominal_x + {{7{offset_x[8]}}, offset_x[8:6]};
  assign x_inside   = ~first_x[9] & (first_x[8:0] != 9'd511);
  assign sampled    = line_match & x_inside & (gain != 12'd0);
  assign stall      = write_core & ((credits == 3'd0) | (issue_gap != 2'd0));
  assign issue      = (state == S_VISIT) & group_valid & ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits   <= 3'(WRITE_CREDITS);
      issue_gap <= 2'd0;
    end else begin
      credits <= credits - {2'b00, issue & write_core} + {2'b00, value_write_done};
      if (issue && write_core) begin
        issue_gap <= 2'd2;
      end else if (issue_gap != 2'd0) begin
        issue_gap <= issue_gap - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core pipeline
  // --------------------------------------------------------------------------

  // stage 1 reads the sensor ring, whose pixels arrive in stage 4
  logic [4:1]       stage_valid;
  logic [4:1]       stage_sampled;
  logic [4:1]       stage_absent;
  logic [4:1][5:0]  stage_row;
  logic [4:1][5:0]  stage_column;
  logic [4:1][5:0]  stage_fx;
  logic [4:1][5:0]  stage_fy;
  logic [4:1][11:0] stage_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_sampled <= '0;
      stage_absent  <= '0;
    end else begin
      stage_valid   <= {stage_valid[3:1], issue & write_core};
      stage_sampled <= {stage_sampled[3:1], issue & sampled};
      stage_absent  <= {stage_absent[3:1], issue & line_match & ~sampled};
    end
  end

  // stage 1 of a sampled core reads the sensor ring
  assign pixel_read = stage_sampled[1];

  // Every stage is read only under its own valid, so the stage registers
  // clock while a group can issue or any stage is valid. Stage 1 takes this
  // superset because the issue condition is too deep for a gate enable.
  logic stage_enable;
  logic stage_clk;

  assign stage_enable = ((state == S_VISIT) & group_valid) | (stage_valid[3:1] != 3'd0);

  clock_gate u_stage_gate (
    .clk         (datapath_clk),
    .enable      (stage_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pixel_read_x <= first_x[8:0];
    stage_row    <= {stage_row[3:1], group_row};
    stage_column <= {stage_column[3:1], column};
    stage_fx     <= {stage_fx[3:1], offset_x[5:0]};
    stage_fy     <= {stage_fy[3:1], offset_y[5:0]};
    stage_gain   <= {stage_gain[3:1], gain};
  end

  // core register, held for its three channels
  logic [1:0][29:0] top_pixels;
  logic [1:0][29:0] bottom_pixels;
  logic [2:0]       core_phase;
  logic [29:0]      pixel_00;
  logic [29:0]      pixel_10;
  logic [29:0]      pixel_01;
  logic [29:0]      pixel_11;
  logic [5:0]       core_fx;
  logic [5:0]       core_fy;
  logic [11:0]      core_gain;
  logic [5:0]       core_row;
  logic [5:0]       core_column;
  logic             core_absent;

  // absent cores take black pixels
  assign top_pixels    = top_parity ? odd_row_pixels : even_row_pixels;
  assign bottom_pixels = top_parity ? even_row_pixels : odd_row_pixels;

  logic core_clk;

  clock_gate u_core_gate (
    .clk         (datapath_clk),
    .enable      (stage_valid[4]),
    .test_enable (clock_gate_test),
    .gated_clk   (core_clk)
  );

  always_ff @(posedge core_clk) begin
    pixel_00    <= stage_sampled[4] ? top_pixels[0] : 30'd0;
    pixel_10    <= stage_sampled[4] ? top_pixels[1] : 30'd0;
    pixel_01    <= stage_sampled[4] ? bottom_pixels[0] : 30'd0;
    pixel_11    <= stage_sampled[4] ? bottom_pixels[1] : 30'd0;
    core_fx     <= stage_fx[4];
    core_fy     <= stage_fy[4];
    core_gain   <= stage_gain[4];
    core_row    <= stage_row[4];
    core_column <= stage_column[4];
    core_absent <= stage_absent[4];
  end

  // one channel a cycle: blue, green, red
  function automatic logic [9:0] channel_of(input logic [29:0] pixel, input logic green, input logic red);
    if (green) begin
      return pixel[19:10];
    end else if (red) begin
      return pixel[29:20];
    end else begin
      return pixel[9:0];
    end
  endfunction

  // the mixes are near * (64 - w) + far * w, formed as near * 64 +- |far - near| * w
  function automatic logic [10:0] pixel_step(input logic [9:0] near, input logic [9:0] far);
    if (far < near) begin
      return {1'b1, near - far};
    end else begin
      return {1'b0, far - near};
    end
  endfunction

  function automatic logic [16:0] row_step(input logic [15:0] near, input logic [15:0] far);
    if (far < near) begin
      return {1'b1, near - far};
    end else begin
      return {1'b0, far - near};
    end
  endfunction

  function automatic logic [15:0] blend_pixel(input logic [9:0] near, input logic [10:0] step, input logic [5:0] weight);
    logic [15:0] product;
    product = {6'd0, step[9:0]} * {10'd0, weight};
    if (step[10]) begin
      return {near, 6'd0} - product;
    end else begin
      return {near, 6'd0} + product;
    end
  endfunction

  function automatic logic [21:0] blend_row(input logic [15:0] near, input logic [16:0] step, input logic [5:0] weight);
    logic [21:0] product;
    product = {6'd0, step[15:0]} * {16'd0, weight};
    if (step[16]) begin
      return {near, 6'd0} - product;
    end else begin
      return {near, 6'd0} + product;
    end
  endfunction

  function automatic logic [9:0] round_gain(input logic [27:0] low, input logic [27:0] high);
    logic [34:0] sum;
    sum = {7'd0, low} + {1'b0, high, 6'd0} + 35'd2097152;
    if (sum[34:32] != 3'd0) begin
      return 10'd1023;
    end else begin
      return 10'(sum >> 22);
    end
  endfunction

  // channel stages: pick, pixel mix, row pick, row mix, gain, round
  logic             pick_valid;
  logic             pick_last;
  logic [9:0]       pick_top;
  logic [10:0]      pick_top_step;
  logic [9:0]       pick_bottom;
  logic [10:0]      pick_bottom_step;
  logic [5:0]       pick_fx;
  logic [5:0]       pick_fy;
  logic [11:0]      pick_gain;
  logic [5:0]       pick_row;
  logic [5:0]       pick_column;
  logic             pick_absent;

  logic             mix_valid;
  logic             mix_last;
  logic [15:0]      mix_top;
  logic [15:0]      mix_bottom;
  logic [5:0]       mix_fy;
  logic [11:0]      mix_gain;
  logic [5:0]       mix_row;
  logic [5:0]       mix_column;
  logic             mix_absent;

  logic             row_valid;
  logic             row_last;
  logic [15:0]      row_near;
  logic [16:0]      row_step_value;
  logic [5:0]       row_fy;
  logic [11:0]      row_gain;
  logic [5:0]       row_row;
  logic [5:0]       row_column;
  logic             row_absent;

  logic             mixed_valid;
  logic             mixed_last;
  logic [21:0]      mixed;
  logic [11:0]      mixed_gain;
  logic [5:0]       mixed_row;
  logic [5:0]       mixed_column;
  logic             mixed_absent;

  logic             gain_valid;
  logic             gain_last;
  logic [27:0]      product_low;
  logic [27:0]      product_high;
  logic [5:0]       gain_row;
  logic [5:0]       gain_column;
  logic             gain_absent;

  logic [9:0]       channel_value;
  logic [19:0]      collected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_phase  <= 3'd0;
      pick_valid  <= 1'b0;
      mix_valid   <= 1'b0;
      row_valid   <= 1'b0;
      mixed_valid <= 1'b0;
      gain_valid  <= 1'b0;
      value_write <= 1'b0;
    end else begin
      core_phase  <= {core_phase[1:0], stage_valid[4]};
      pick_valid  <= core_phase != 3'd0;
      mix_valid   <= pick_valid;
      row_valid   <= mix_valid;
      mixed_valid <= row_valid;
      gain_valid  <= mixed_valid;
      value_write <= gain_valid & gain_last;
    end
  end

  assign channel_value = round_gain(product_low, product_high);

  // Each channel stage loads only under the valid of the stage before it,
  // since every reader takes a stage's registers only with its valid.
  logic pick_enable;
  logic pick_clk;
  logic mix_clk;
  logic row_clk;
  logic mixed_clk;
  logic gain_clk;
  logic output_clk;

  assign pick_enable = core_phase != 3'd0;

  clock_gate u_pick_gate (
    .clk         (datapath_clk),
    .enable      (pick_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (pick_clk)
  );

  clock_gate u_mix_gate (
    .clk         (datapath_clk),
    .enable      (pick_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (mix_clk)
  );

  clock_gate u_row_gate (
    .clk         (datapath_clk),
    .enable      (mix_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (row_clk)
  );

  clock_gate u_mixed_gate (
    .clk         (datapath_clk),
    .enable      (row_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (mixed_clk)
  );

  clock_gate u_gain_gate (
    .clk         (datapath_clk),
    .enable      (mixed_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (gain_clk)
  );

  clock_gate u_output_gate (
    .clk         (datapath_clk),
    .enable      (gain_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_last        <= core_phase[2];
    pick_top         <= channel_of(pixel_00, core_phase[1], core_phase[2]);
    pick_top_step    <= pixel_step(channel_of(pixel_00, core_phase[1], core_phase[2]), channel_of(pixel_10, core_phase[1], core_phase[2]));
    pick_bottom      <= channel_of(pixel_01, core_phase[1], core_phase[2]);
    pick_bottom_step <= pixel_step(channel_of(pixel_01, core_phase[1], core_phase[2]), channel_of(pixel_11, core_phase[1], core_phase[2]));
    pick_fx          <= core_fx;
    pick_fy          <= core_fy;
    pick_gain        <= core_gain;
    pick_row         <= core_row;
    pick_column      <= core_column;
    pick_absent      <= core_absent;
  end

  always_ff @(posedge mix_clk) begin
    mix_last   <= pick_last;
    mix_top    <= blend_pixel(pick_top, pick_top_step, pick_fx);
    mix_bottom <= blend_pixel(pick_bottom, pick_bottom_step, pick_fx);
    mix_fy     <= pick_fy;
    mix_gain   <= pick_gain;
    mix_row    <= pick_row;
    mix_column <= pick_column;
    mix_absent <= pick_absent;
  end

  always_ff @(posedge row_clk) begin
    row_last       <= mix_last;
    row_near       <= mix_top;
    row_step_value <= row_step(mix_top, mix_bottom);
    row_fy         <= mix_fy;
    row_gain       <= mix_gain;
    row_row        <= mix_row;
    row_column     <= mix_column;
    row_absent     <= mix_absent;
  end

  always_ff @(posedge mixed_clk) begin
    mixed_last   <= row_last;
    mixed        <= blend_row(row_near, row_step_value, row_fy);
    mixed_gain   <= row_gain;
    mixed_row    <= row_row;
    mixed_column <= row_column;
    mixed_absent <= row_absent;
  end

  always_ff @(posedge gain_clk) begin
    gain_last    <= mixed_last;
    product_low  <= mixed * mixed_gain[5:0];
    product_high <= mixed * mixed_gain[11:6];
    gain_row     <= mixed_row;
    gain_column  <= mixed_column;
    gain_absent  <= mixed_absent;
  end

  // The three channels of a core are valid in consecutive cycles, so the
  // collected channels are the same as with a free-running shift.
  // An absent core's channels are all zero here, so the color is ORed in
  // rather than selected; the patch of the routed layout does the same.
  always_ff @(posedge output_clk) begin
    collected          <= {channel_value, collected[19:10]};
    value_write_data   <= {channel_value, collected} | ({30{gain_absent}} & border_color);
    value_write_row    <= gain_row;
    value_write_column <= gain_column;
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  assign visits_drained = ~fetch_more & ~sample_request & ~fetch_in_flight & ~group_valid
                        & (stage_valid == '0) & (core_phase == 3'd0) & ~pick_valid & ~mix_valid
                        & ~row_valid & ~mixed_valid & ~gain_valid & ~value_write
                        & (credits == 3'(WRITE_CREDITS));

endmodule
