// ============================================================================
// back_end_tb.sv
// Unit testbench of the warp and the tile cache
// ============================================================================

`timescale 1ns/1ps

module back_end_tb;

  // ==========================================================================
  // Clock, reset and controls
  // ==========================================================================

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic        rst_n;
  logic        run;
  logic        cache_off;
  logic        invalidate_tiles;
  logic [15:0] lens_cu;
  logic [15:0] lens_cv;
  logic [23:0] lens_k0;
  logic [23:0] lens_k1;
  logic [23:0] lens_k2;
  logic        out_ready;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_value;
  logic        bist_clear;
  logic [3:0]  bist_fail;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic             frame_start;
  logic             frame_done;
  logic             frame_busy;
  logic [6:0]       base_row;
  logic             lookup_valid;
  logic             lookup_inside;
  logic             lookup_row_end;
  logic [7:0]       lookup_column;
  logic [7:0]       lookup_row;
  logic             read_allow;
  logic             lookup_done;
  logic [3:0][29:0] bank_sample;
  logic             out_valid;
  logic             out_sof;
  logic             out_eol;
  logic [29:0]      out_data;

  logic        fill_valid;
  logic        fill_ready;
  logic [4:0]  fill_tile_x;
  logic [4:0]  fill_tile_y;
  logic [3:0]  fill_slot;
  logic        quad_valid;
  logic        quad_ready;
  logic        quad_beat;
  logic [3:0]  quad_slot;
  logic [3:0]  quad_index;
  logic [59:0] quad_data;
  logic        fill_done;
  logic        fill_partial;

  warp u_warp (
    .clk             (clk),
    .rst_n           (rst_n),
    .clock_gate_test (1'b0),
    .run             (run),
    .window_taken    (1'b1),
    .lens_cu         (lens_cu),
    .lens_cv         (lens_cv),
    .lens_k0         (lens_k0),
    .lens_k1         (lens_k1),
    .lens_k2         (lens_k2),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .frame_busy      (frame_busy),
    .base_row        (base_row),
    .lookup_valid    (lookup_valid),
    .lookup_inside   (lookup_inside),
    .lookup_row_end  (lookup_row_end),
    .lookup_column   (lookup_column),
    .lookup_row      (lookup_row),
    .read_allow      (read_allow),
    .lookup_done     (lookup_done),
    .bank_sample     (bank_sample),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_eol         (out_eol),
    .out_data        (out_data),
    .out_ready       (out_ready)
  );

  tile_cache u_tile_cache (
    .clock_gate_test  (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .cache_off        (cache_off),
    .invalidate_tiles (invalidate_tiles),
    .frame_start      (frame_start),
    .lookup_valid     (lookup_valid),
    .lookup_inside    (lookup_inside),
    .lookup_row_end   (lookup_row_end),
    .lookup_column    (lookup_column),
    .lookup_row       (lookup_row),
    .read_allow       (read_allow),
    .lookup_done      (lookup_done),
    .bank_sample      (bank_sample),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_tile_x      (fill_tile_x),
    .fill_tile_y      (fill_tile_y),
    .fill_slot        (fill_slot),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_beat        (quad_beat),
    .quad_slot        (quad_slot),
    .quad_index       (quad_index),
    .quad_data        (quad_data),
    .fill_done        (fill_done),
    .fill_partial     (fill_partial),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_value       (bist_value),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // ==========================================================================
  // Reference arithmetic (Dewarper Specification, section 4.5)
  // ==========================================================================

  typedef struct {
    longint cu;
    longint cv;
    longint k0;
    longint k1;
    longint k2;
  } lens_t;

  function automatic longint signed_24 (input logic [23:0] raw);
    return longint'($signed(raw));
  endfunction

  function automatic logic [29:0] sample_value (input int version, input int i, input int j, input bit partial);
    logic [31:0] h;
    h = 32'(i) * 32'd1103515245 ^ (32'(j) * 32'd2246822519 + 32'd7) ^ (32'(version) * 32'd2654435761);
    h = h ^ (h >> 13);
    h = h * 32'd3266489917;
    h = h ^ (h >> 16);
    if (partial) begin
      h = h ^ 32'h2AAA_AAAA;
    end
    return h[29:0];
  endfunction

  // source point in 1/256 sample; returns 0 when the pixel is black
  function automatic bit source_point (input int x, input int y, input lens_t lens, output longint u, output longint v);
    longint dx;
    longint dy;
    longint q;
    longint q2;
    longint s;
    dx = 2 * x - 1023;
    dy = 2 * y - 1023;
    q  = (dx * dx + dy * dy) >>> 6;
    q2 = (q * q) >>> 15;
    s  = lens.k0 + ((lens.k1 * q) >>> 15) + ((lens.k2 * q2) >>> 15);
    if (s < 0) begin
      s = 0;
    end
    if (s > 64'd8388607) begin
      s = 8388607;
    end
    u = lens.cu + ((dx * s) >>> 16);
    v = lens.cv + ((dy * s) >>> 16);
    return (u >= 0) && (u <= 65279) && (v >= 0) && (v <= 65279);
  endfunction

  // partial fills: a tile's partial copy is read by the pixels issued from
  // partial_start up to partial_end (raster index)
  localparam int NEVER = 32'h7FFF_FFFF;

  int  partial_start [1024];
  int  partial_end   [1024];
  bit  filled_before [1024];
  bit  partial_mode;

  function automatic logic [29:0] grid_sample (input int version, input int i, input int j, input int pixel);
    int tile;
    tile = (j >> 3) * 32 + (i >> 3);
    return sample_value(version, i, j, partial_mode && (partial_start[tile] >= 0) && (pixel >= partial_start[tile]) && (pixel < partial_end[tile]));
  endfunction

  function automatic logic [29:0] expected_pixel (input int x, input int y, input lens_t lens, input int version);
    longint u;
    longint v;
    longint i0;
    longint j0;
    longint fu;
    longint fv;
    logic [29:0] s00;
    logic [29:0] s10;
    logic [29:0] s01;
    logic [29:0] s11;
    logic [29:0] result;
    if (!source_point(x, y, lens, u, v)) begin
      return '0;
    end
    i0  = u >>> 8;
    j0  = v >>> 8;
    fu  = u & 255;
    fv  = v & 255;
    s00 = grid_sample(version, int'(i0), int'(j0), 1024 * y + x);
    s10 = grid_sample(version, int'(i0) + 1, int'(j0), 1024 * y + x);
    s01 = grid_sample(version, int'(i0), int'(j0) + 1, 1024 * y + x);
    s11 = grid_sample(version, int'(i0) + 1, int'(j0) + 1, 1024 * y + x);
    for (int c = 0; c < 3; c++) begin
      longint top;
      longint bottom;
      longint value;
      top    = longint'(s00[10*c +: 10]) * (256 - fu) + longint'(s10[10*c +: 10]) * fu;
      bottom = longint'(s01[10*c +: 10]) * (256 - fu) + longint'(s11[10*c +: 10]) * fu;
      value  = (top * (256 - fv) + bottom * fv + 32768) >>> 16;
      result[10*c +: 10] = 10'(value);
    end
    return result;
  endfunction

  function automatic int lowest_lattice_row (input int ty);
    int row;
    row = 16 * ty - 40;
    if (row < 0) begin
      return 0;
    end
    row = row / 7;
    return (row > 63) ? 63 : row;
  endfunction

  // hi(ty) = clamp(floor((16 ty - 17) / 7) + 1, 0, 63)
  function automatic int highest_lattice_row (input int ty);
    int row;
    row = 16 * ty - 17;
    row = (row < 0) ? -((6 - row) / 7) : row / 7;
    row = row + 1;
    if (row < 0) begin
      return 0;
    end
    return (row > 63) ? 63 : row;
  endfunction

  // ==========================================================================
  // Locator stand-in
  // ==========================================================================

  typedef enum logic [1:0] {LOCATOR_IDLE, LOCATOR_WAIT, LOCATOR_BEATS, LOCATOR_DONE} locator_state_t;

  locator_state_t locator_state;
  int             locator_delay;
  int             locator_beats;
  int             locator_tile_x;
  int             locator_tile_y;
  int             locator_slot;
  int             locator_version;
  bit             locator_partial;
  int             window_version;
  int             fills_accepted;
  int             partial_fills;
  int             delay_minimum = 20;
  int             delay_span = 40;

  assign fill_ready = rst_n && (locator_state == LOCATOR_IDLE);

  task automatic present_beat (input int beat_number);
    int quad;
    int beat;
    int i;
    int j;
    quad = beat_number >> 1;
    beat = beat_number & 1;
    i    = 8 * locator_tile_x + 2 * (quad & 3);
    j    = 8 * locator_tile_y + 2 * (quad >> 2) + beat;
    quad_valid <= 1'b1;
    quad_beat  <= beat[0];
    quad_slot  <= 4'(locator_slot);
    quad_index <= 4'(quad);
    quad_data  <= {sample_value(locator_version, i + 1, j, locator_partial),
                   sample_value(locator_version, i, j, locator_partial)};
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locator_state <= LOCATOR_IDLE;
      quad_valid    <= 1'b0;
      fill_done     <= 1'b0;
      fill_partial  <= 1'b0;
    end else begin
      fill_done    <= 1'b0;
      fill_partial <= 1'b0;
      case (locator_state)
        LOCATOR_IDLE: begin
          if (fill_valid) begin
            int tile;
            tile            = 32 * int'(fill_tile_y) + int'(fill_tile_x);
            locator_tile_x  <= int'(fill_tile_x);
            locator_tile_y  <= int'(fill_tile_y);
            locator_slot    <= int'(fill_slot);
            locator_version <= window_version;
            locator_partial <= partial_mode && !filled_before[tile];
            if (partial_mode && !filled_before[tile]) begin
              partial_fills++;
            end
            filled_before[tile] = 1'b1;
            locator_delay   <= delay_minimum + int'($urandom % delay_span);
            locator_state   <= LOCATOR_WAIT;
            fills_accepted++;
          end
        end
        LOCATOR_WAIT: begin
          if (locator_delay == 0) begin
            locator_beats <= 0;
            locator_state <= LOCATOR_BEATS;
          end else begin
            locator_delay <= locator_delay - 1;
          end
        end
        LOCATOR_BEATS: begin
          if (!quad_valid || quad_ready) begin
            if (locator_beats == 32) begin
              quad_valid    <= 1'b0;
              locator_state <= LOCATOR_DONE;
            end else if ($urandom % 4 != 0) begin
              present_beat(locator_beats);
              locator_beats <= locator_beats + 1;
            end else begin
              quad_valid <= 1'b0;
            end
          end
        end
        default: begin
          fill_done     <= 1'b1;
          fill_partial  <= locator_partial;
          locator_state <= LOCATOR_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output back-pressure
  // ==========================================================================

  int ready_mode;
  int stall_left;

  always @(posedge clk) begin
    if (ready_mode == 0) begin
      out_ready <= 1'b1;
    end else if (stall_left > 0) begin
      out_ready  <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom % 30000 == 0) begin
      out_ready  <= 1'b0;
      stall_left <= 500 + int'($urandom % 3000);
    end else begin
      out_ready <= ($urandom % 10) < 7;
    end
  end

  // ==========================================================================
  // Monitors and checks
  // ==========================================================================

  longint cycle;
  int     errors;
  int     frames_seen;
  int     out_x;
  int     out_y;
  int     frame_version;
  lens_t  frame_lens;
  int     row_count;
  int     issued;
  int     expected_base;
  int     base_check_pending;
  int     base_check_value;
  int     latency_minimum;
  int     latency_maximum;
  int     raster_times [$];
  bit     port_seen;
  bit     monitor_active;

  // case 1: victims chosen while the tag stage held a stalled hit
  int     stalled_victims;
  int     victim_checks;
  int     refills_after_partial;
  int     fills_at_frame_start;
  bit     span_reported;
  bit     span_checked;
  int     last_pixel_fill_cycles;

  // registered views of the previous cycle
  logic             previous_lookup_valid;
  logic             previous_lookup_inside;
  logic             previous_lookup_done;
  logic             previous_read_allow;
  logic [7:0]       previous_lookup_column;
  logic [7:0]       previous_lookup_row;
  logic [15:0]      previous_slot_valid;
  logic [15:0]      previous_slot_filling;
  logic             previous_fill_valid;
  int               slot_tile [16];

  int test_errors;

  function automatic void fail (input string message);
    errors++;
    test_errors++;
    if (test_errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit in_footprint (input int tile, input logic [7:0] column, input logic [7:0] row);
    int tx0;
    int tx1;
    int ty0;
    int ty1;
    tx0 = int'(column) >> 3;
    tx1 = (int'(column) + 1) >> 3;
    ty0 = int'(row) >> 3;
    ty1 = (int'(row) + 1) >> 3;
    return (tile == 32 * ty0 + tx0) || (tile == 32 * ty0 + tx1) || (tile == 32 * ty1 + tx0) || (tile == 32 * ty1 + tx1);
  endfunction

  function automatic int row_lowest_tile (input int y);
    int lowest;
    longint u;
    longint v;
    lowest = -1;
    for (int x = 0; x < 1024; x++) begin
      if (source_point(x, y, frame_lens, u, v)) begin
        if ((lowest < 0) || (int'(v >>> 11) < lowest)) begin
          lowest = int'(v >>> 11);
        end
      end
    end
    return lowest;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (out_valid) begin
        fail("out_valid high in reset");
      end
    end

    if (rst_n && monitor_active) begin
      // frame start: shadow the lens terms as the warp does
      if (frame_start) begin
        frame_lens.cu = longint'(lens_cu);
        frame_lens.cv = longint'(lens_cv);
        frame_lens.k0 = signed_24(lens_k0);
        frame_lens.k1 = signed_24(lens_k1);
        frame_lens.k2 = signed_24(lens_k2);
        frame_version = window_version;
        row_count     = 0;
        issued        = 0;
        expected_base = 0;
        out_x         = 0;
        out_y         = 0;
        raster_times.delete();
      end

      // replacement: never a tile of the stalled footprint, never a second copy
      if (fill_valid && !previous_fill_valid) begin
        int victim;
        int tile;
        victim = int'(fill_slot);
        tile   = 32 * int'(fill_tile_y) + int'(fill_tile_x);
        victim_checks++;
        if (previous_slot_filling[victim]) begin
          fail($sformatf("slot %0d chosen while it is being filled", victim));
        end
        if (previous_lookup_valid && previous_lookup_inside && previous_slot_valid[victim]
            && in_footprint(slot_tile[victim], previous_lookup_column, previous_lookup_row)) begin
          fail($sformatf("slot %0d evicted while it holds tile %0d of the tag stage footprint", victim, slot_tile[victim]));
        end
        if (previous_lookup_valid && previous_lookup_inside && !previous_lookup_done && !previous_read_allow) begin
          stalled_victims++;
        end
        for (int k = 0; k < 16; k++) begin
          if ((previous_slot_valid[k] || previous_slot_filling[k]) && (slot_tile[k] == tile)) begin
            fail($sformatf("tile %0d requested while resident in slot %0d", tile, k));
          end
        end
        // an evicted partial copy was readable up to the deciding cycle
        if (previous_slot_valid[victim] && (slot_tile[victim] >= 0) && (partial_end[slot_tile[victim]] == NEVER)) begin
          partial_end[slot_tile[victim]] = issued;
        end
        slot_tile[victim] = tile;
      end

      // pixels leaving the tag stage, in raster order
      if (lookup_done) begin
        issued++;
      end

      // held span, checked one cycle after each row end; partial copies end there
      if (base_check_pending != 0) begin
        if (int'(base_row) != base_check_value) begin
          fail($sformatf("base_row %0d after row %0d, expected %0d", base_row, row_count - 1, base_check_value));
        end
        base_check_pending = 0;
      end
      if (lookup_done && lookup_row_end) begin
        int lowest;
        lowest = row_lowest_tile(row_count);
        if ((lowest >= 0) && (lowest_lattice_row(lowest) > expected_base)) begin
          expected_base = lowest_lattice_row(lowest);
        end
        base_check_pending = 1;
        base_check_value   = expected_base;
        row_count++;
        for (int t = 0; t < 1024; t++) begin
          if (partial_end[t] == NEVER) begin
            partial_end[t] = issued;
          end
        end
      end

      // span rule: every row that a fill in flight can need stays inside the
      // held span, for maps whose rows fit in it
      if ((locator_state == LOCATOR_IDLE) || !span_checked) begin
        span_reported = 1'b0;
      end else if (!span_reported) begin
        if ((lowest_lattice_row(locator_tile_y) < int'(base_row))
            || (highest_lattice_row(locator_tile_y) > int'(base_row) + 21)) begin
          span_reported = 1'b1;
          fail($sformatf("fill of tile (%0d, %0d) needs rows %0d to %0d with base_row %0d", locator_tile_x,
                         locator_tile_y, lowest_lattice_row(locator_tile_y), highest_lattice_row(locator_tile_y), base_row));
        end
      end
      if (frame_start && (locator_state != LOCATOR_IDLE)) begin
        fills_at_frame_start++;
      end
      if (lookup_valid && lookup_row_end && (row_count == 1023) && (locator_state != LOCATOR_IDLE)) begin
        last_pixel_fill_cycles++;
      end

      // a completed partial copy is readable from the next cycle on
      if (fill_done && (locator_version == window_version)) begin
        int tile;
        tile = 32 * locator_tile_y + locator_tile_x;
        if (fill_partial) begin
          partial_start[tile] = issued;
          partial_end[tile]   = NEVER;
        end else if (partial_mode && (partial_start[tile] >= 0)) begin
          refills_after_partial++;
        end
      end

      // hit path latency
      if (u_warp.u_source.raster_step && !u_warp.u_source.scanning) begin
        raster_times.push_back(int'(cycle));
      end
      if (out_valid && !port_seen) begin
        int latency;
        port_seen = 1'b1;
        if (raster_times.size() == 0) begin
          fail("pixel at the port that the raster never issued");
        end else begin
          latency = int'(cycle) - raster_times.pop_front();
          if (latency < latency_minimum) begin
            latency_minimum = latency;
          end
          if (latency > latency_maximum) begin
            latency_maximum = latency;
          end
        end
      end

      // pixels
      if (out_valid && out_ready) begin
        logic [29:0] expected;
        port_seen = 1'b0;
        expected  = expected_pixel(out_x, out_y, frame_lens, frame_version);
        if (out_data !== expected) begin
          fail($sformatf("pixel (%0d, %0d) frame %0d: %h, expected %h", out_x, out_y, frames_seen, out_data, expected));
        end
        if (out_sof !== ((out_x == 0) && (out_y == 0))) begin
          fail($sformatf("out_sof wrong at (%0d, %0d)", out_x, out_y));
        end
        if (out_eol !== (out_x == 1023)) begin
          fail($sformatf("out_eol wrong at (%0d, %0d)", out_x, out_y));
        end
        out_x++;
        if (out_x == 1024) begin
          out_x = 0;
          out_y++;
        end
      end

      // frame end: the next window begins
      if (frame_done) begin
        if (out_y != 1024) begin
          fail($sformatf("frame_done after %0d rows", out_y));
        end
        frames_seen++;
        window_version++;
        for (int t = 0; t < 1024; t++) begin
          partial_start[t] = -1;
          partial_end[t]   = -1;
          filled_before[t] = 1'b0;
        end
      end
    end

    previous_lookup_valid  <= lookup_valid;
    previous_lookup_inside <= lookup_inside;
    previous_lookup_done   <= lookup_done;
    previous_read_allow    <= read_allow;
    previous_lookup_column <= lookup_column;
    previous_lookup_row    <= lookup_row;
    previous_slot_valid    <= u_tile_cache.slot_valid;
    previous_slot_filling  <= u_tile_cache.slot_filling;
    previous_fill_valid    <= fill_valid;
  end

  // ==========================================================================
  // Issue stage gate and stage-6 offsets
  // ==========================================================================

  // The issue stage's gated clock may pulse only at an edge that finds
  // lookup_valid and read_allow high. Both come from registers, so the value
  // taken at the rising edge is the one that the gate's latch holds.
  logic   pipeline_watch = 1'b0;
  longint issue_open_cycles;
  longint issue_closed_cycles;
  longint issue_gate_errors;
  logic   issue_window_at_edge = 1'b0;
  logic   issue_pulsed = 1'b0;

  always @(posedge clk) begin
    issue_window_at_edge = lookup_valid & read_allow;
  end

  always @(posedge u_warp.u_interpolate.issue_clk) begin
    issue_pulsed = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && pipeline_watch) begin
      if (issue_pulsed && !issue_window_at_edge) begin
        issue_gate_errors++;
        if (issue_gate_errors <= 5) begin
          $display("ERROR cycle %0d: issue stage clock pulse without lookup_valid and read_allow", cycle);
        end
      end
      if (issue_window_at_edge) begin
        issue_open_cycles++;
      end else begin
        issue_closed_cycles++;
      end
    end
    issue_pulsed = 1'b0;
  end

  // At each load of stage 6 the high part times 2^12 plus the low part must
  // equal dx (or dy) times the saturated scale that the stage took. The
  // expected sums are taken at the falling edge before the load.
  longint           offset_checks;
  longint           offset_errors;
  logic      [34:0] offset_u_expected;
  logic      [34:0] offset_v_expected;
  logic             offset_loaded = 1'b0;

  function automatic logic [34:0] offset_parts (input logic [21:0] high, input logic [22:0] low);
    return {high[21], high, 12'h000} + {{12{low[22]}}, low};
  endfunction

  always @(posedge u_warp.u_source.pipe_clk) begin
    offset_loaded = 1'b1;
  end

  always @(negedge clk) begin
    logic signed [10:0] dx;
    logic signed [10:0] dy;
    logic signed [34:0] scale;
    logic signed [34:0] u_parts;
    logic signed [34:0] v_parts;
    if (offset_loaded && rst_n && pipeline_watch) begin
      u_parts = offset_parts(u_warp.u_source.p6_offset_u_high, u_warp.u_source.p6_offset_u_low);
      v_parts = offset_parts(u_warp.u_source.p6_offset_v_high, u_warp.u_source.p6_offset_v_low);
      offset_checks++;
      if (u_parts != offset_u_expected || v_parts != offset_v_expected) begin
        offset_errors++;
        if (offset_errors <= 5) begin
          $display("ERROR cycle %0d: stage-6 offsets %h and %h, expected %h and %h", cycle, u_parts, v_parts,
                   offset_u_expected, offset_v_expected);
        end
      end
    end
    offset_loaded = 1'b0;
    dx    = u_warp.u_source.p5_dx;
    dy    = u_warp.u_source.p5_dy;
    scale = $signed({12'd0, u_warp.u_source.scale});
    u_parts = dx * scale;
    v_parts = dy * scale;
    offset_u_expected = u_parts;
    offset_v_expected = v_parts;
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int    passed;
  int    failed;
  string selected;

  task automatic set_reference_lens ();
    lens_cu = 16'd32640;
    lens_cv = 16'd32640;
    lens_k0 = 24'd1572864;
    lens_k1 = 24'(-188744);
    lens_k2 = 24'd15729;
  endtask

  // spans the whole grid, 31 tiles a row
  task automatic set_wide_lens ();
    lens_cu = 16'd32640;
    lens_cv = 16'd32640;
    lens_k0 = 24'd2097152;
    lens_k1 = 24'(-251658);
    lens_k2 = 24'd20972;
  endtask

  // whole frame maps into 3 x 3 tiles around sample (100, 60)
  task automatic set_magnifying_lens ();
    lens_cu = 16'd25600;
    lens_cv = 16'd15360;
    lens_k0 = 24'd131072;
    lens_k1 = 24'd0;
    lens_k2 = 24'd0;
  endtask

  task automatic reset_units ();
    @(negedge clk);
    rst_n              = 1'b0;
    run                = 1'b0;
    cache_off          = 1'b0;
    partial_mode       = 1'b0;
    monitor_active     = 1'b0;
    port_seen          = 1'b0;
    base_check_pending = 0;
    span_checked       = 1'b1;
    repeat (20) @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      slot_tile[k] = -1;
    end
    for (int t = 0; t < 1024; t++) begin
      partial_start[t] = -1;
      partial_end[t]   = -1;
      filled_before[t] = 1'b0;
    end
    rst_n          = 1'b1;
    monitor_active = 1'b1;
  endtask

  task automatic wait_frames (input int count);
    int     target;
    longint limit;
    target = frames_seen + count;
    limit  = cycle + longint'(count) * 64'd12000000;
    while ((frames_seen < target) && (cycle < limit)) begin
      @(negedge clk);
    end
    if (frames_seen < target) begin
      fail("frame did not finish");
    end
  endtask

  // run exactly count frames; run is cleared once the last one has started
  task automatic run_frames (input int count);
    run = 1'b1;
    for (int k = 0; k < count; k++) begin
      while (!frame_busy) begin
        @(negedge clk);
      end
      if (k == count - 1) begin
        run = 1'b0;
      end
      wait_frames(1);
    end
  endtask

  task automatic begin_test (output int errors_before);
    errors_before = errors;
    test_errors   = 0;
  endtask

  task automatic finish_test (input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("TEST %s passed", name);
    end else begin
      failed++;
      $display("TEST %s FAILED (%0d errors)", name, errors - errors_before);
    end
  endtask

  // issue stage gate and stage-6 offsets over a frame with random back-pressure
  task automatic test_issue_gate ();
    int errors_before;
    begin_test(errors_before);
    reset_units();
    set_reference_lens();
    issue_open_cycles   = 0;
    issue_closed_cycles = 0;
    issue_gate_errors   = 0;
    offset_checks       = 0;
    offset_errors       = 0;
    ready_mode     = 1;
    pipeline_watch = 1'b1;
    run_frames(1);
    pipeline_watch = 1'b0;
    ready_mode     = 0;
    $display("INFO issue gate: %0d cycles open, %0d closed; %0d stage-6 loads checked", issue_open_cycles,
             issue_closed_cycles, offset_checks);
    if (issue_gate_errors != 0) begin
      fail($sformatf("%0d issue stage clock pulses without lookup_valid and read_allow", issue_gate_errors));
    end
    if ((issue_open_cycles < 100000) || (issue_closed_cycles < 100000)) begin
      fail("too few open or closed cycles of the issue gate");
    end
    if (offset_errors != 0) begin
      fail($sformatf("%0d stage-6 loads whose offset parts do not add up", offset_errors));
    end
    if (offset_checks < 100000) begin
      fail("too few stage-6 loads checked");
    end
    finish_test("issue_gate_and_offsets", errors_before);
  endtask

  function automatic bit wanted (input string name);
    return (selected == "all") || (selected == name);
  endfunction

  // run gating, the reference map under random back-pressure, and review case 1
  task automatic test_reference ();
    int     errors_before;
    longint start_cycle;
    int     fills_before;
    begin_test(errors_before);
    reset_units();
    set_reference_lens();
    run = 1'b1;
    repeat (5) @(negedge clk);
    run = 1'b0;
    wait_frames(1);
    repeat (2000) @(negedge clk);
    if (frame_busy || out_valid || fill_valid) begin
      fail("frame started without run");
    end
    ready_mode      = 1;
    stalled_victims = 0;
    fills_before    = fills_accepted;
    start_cycle     = cycle;
    run_frames(1);
    ready_mode = 0;
    $display("INFO reference frame: %0d cycles, %0d fills, %0d victims chosen while a hit waited",
             cycle - start_cycle, fills_accepted - fills_before, stalled_victims);
    if (stalled_victims == 0) begin
      fail("no victim was chosen while the tag stage waited for credits");
    end
    finish_test("reference_map_backpressure", errors_before);
  endtask

  // core reset in the middle of a frame, then a clean frame
  task automatic test_reset ();
    int     errors_before;
    int     fills_before;
    longint start_cycle;
    begin_test(errors_before);
    reset_units();
    set_wide_lens();
    run = 1'b1;
    repeat (300000) @(negedge clk);
    reset_units();
    start_cycle  = cycle;
    fills_before = fills_accepted;
    run_frames(1);
    $display("INFO reference frame with out_ready high: %0d cycles, %0d fills", cycle - start_cycle, fills_accepted - fills_before);
    finish_test("reset_mid_frame", errors_before);
  endtask

  // review case 5: each frame sees its own window
  task automatic test_frame_start ();
    int errors_before;
    int fills_before;
    int fills_first;
    begin_test(errors_before);
    reset_units();
    set_magnifying_lens();
    ready_mode   = 1;
    fills_before = fills_accepted;
    run_frames(1);
    fills_first  = fills_accepted - fills_before;
    fills_before = fills_accepted;
    run_frames(1);
    ready_mode = 0;
    $display("INFO magnifying map: %0d fills in the first frame, %0d in the second",
             fills_first, fills_accepted - fills_before);
    if ((fills_first == 0) || (fills_accepted == fills_before)) begin
      fail("second frame did not fill its tiles again");
    end
    finish_test("frame_start_invalidates", errors_before);
  endtask

  // partial tiles are dropped at the end of the output row
  task automatic test_partial ();
    int errors_before;
    begin_test(errors_before);
    reset_units();
    set_wide_lens();
    partial_mode          = 1'b1;
    partial_fills         = 0;
    refills_after_partial = 0;
    run_frames(1);
    partial_mode = 1'b0;
    $display("INFO partial: %0d partial fills, %0d later fills of tiles that had a partial copy",
             partial_fills, refills_after_partial);
    if (refills_after_partial == 0) begin
      fail("no partial tile was filled again");
    end
    finish_test("partial_tile_row_end", errors_before);
  endtask

  // lens terms are shadowed; clearing run ends after the frame
  task automatic test_shadow ();
    int errors_before;
    begin_test(errors_before);
    reset_units();
    set_magnifying_lens();
    ready_mode = 1;
    run        = 1'b1;
    repeat (400000) @(negedge clk);
    set_wide_lens();
    run = 1'b0;
    wait_frames(1);
    ready_mode = 0;
    repeat (5000) @(negedge clk);
    if (frame_busy || out_valid) begin
      fail("a frame started with run clear");
    end
    finish_test("lens_shadow_and_run", errors_before);
  endtask

  // cache_off: each tile change misses
  task automatic test_cache_off ();
    int errors_before;
    int fills_before;
    begin_test(errors_before);
    reset_units();
    set_magnifying_lens();
    cache_off    = 1'b1;
    fills_before = fills_accepted;
    run_frames(1);
    cache_off = 1'b0;
    $display("INFO cache_off: %0d fills on the magnifying map", fills_accepted - fills_before);
    if (fills_accepted - fills_before <= 1024) begin
      fail("cache_off kept tiles across tile changes");
    end
    finish_test("cache_off", errors_before);
  endtask

  // a prefetch in flight at the last pixel: the last row of the first frame
  // prefetches tile (14, 8), and the frame ends only after that fill, so the
  // held span never moves under it and the next frame starts with no fill
  task automatic test_frame_end ();
    int errors_before;
    int cycles_before;
    int starts_before;
    begin_test(errors_before);
    reset_units();
    delay_minimum = 2000;
    delay_span    = 10;
    cycles_before = last_pixel_fill_cycles;
    starts_before = fills_at_frame_start;
    lens_cu = 16'd25600;
    lens_cv = 16'd14082;
    lens_k0 = 24'd131072;
    lens_k1 = 24'd0;
    lens_k2 = 24'd0;
    run     = 1'b1;
    while (!frame_busy) begin
      @(negedge clk);
    end
    repeat (1000) @(negedge clk);
    lens_cu = 16'd30818;
    lens_cv = 16'd18530;
    wait_frames(1);
    while (!frame_busy) begin
      @(negedge clk);
    end
    run = 1'b0;
    wait_frames(1);
    delay_minimum = 20;
    delay_span    = 40;
    $display("INFO frame end: a fill in flight at the last pixel for %0d cycles, %0d fills in flight at frame start",
             last_pixel_fill_cycles - cycles_before, fills_at_frame_start - starts_before);
    if (last_pixel_fill_cycles == cycles_before) begin
      fail("no fill was in flight at the last pixel");
    end
    if (fills_at_frame_start != starts_before) begin
      fail("a fill was in flight at frame start");
    end
    finish_test("fill_finished_before_frame_end", errors_before);
  endtask

  // scale saturated at both ends, negative terms and random terms
  task automatic test_lens_terms ();
    int errors_before;
    begin_test(errors_before);
    reset_units();
    span_checked = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lens_cu = 16'd32640;
      lens_cv = 16'd32640;
      case (k)
        0: begin
          lens_k0 = 24'd8388000;
          lens_k1 = 24'd8388607;
          lens_k2 = 24'd0;
        end
        1: begin
          lens_k0 = 24'(-2000000);
          lens_k1 = 24'd3000000;
          lens_k2 = 24'(-500000);
        end
        2: begin
          lens_k0 = 24'd600000;
          lens_k1 = 24'(-8388608);
          lens_k2 = 24'd8388607;
        end
        default: begin
          lens_cu = 16'($urandom);
          lens_cv = 16'($urandom);
          lens_k0 = 24'($urandom % 2097152);
          lens_k1 = 24'($urandom);
          lens_k2 = 24'($urandom);
        end
      endcase
      $display("INFO lens terms %0d: cu %0d cv %0d k0 %0d k1 %0d k2 %0d", k, lens_cu, lens_cv,
               signed_24(lens_k0), signed_24(lens_k1), signed_24(lens_k2));
      run_frames(1);
    end
    set_reference_lens();
    finish_test("lens_terms", errors_before);
  endtask

  // BIST port, then invalidate_tiles
  task automatic test_bist ();
    int errors_before;
    int fills_before;
    begin_test(errors_before);
    reset_units();
    set_magnifying_lens();
    run_frames(1);
    repeat (100) @(negedge clk);
    if (u_tile_cache.slot_valid == '0) begin
      fail("no tile resident before BIST");
    end
    bist_enable = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        bist_write   = 1'b1;
        bist_address = 9'(a);
        bist_value   = pass[0];
        @(negedge clk);
      end
      bist_write = 1'b0;
      for (int a = 0; a < 256; a++) begin
        bist_read    = 1'b1;
        bist_address = 9'(a);
        bist_value   = pass[0];
        @(negedge clk);
      end
      bist_read = 1'b0;
      repeat (6) @(negedge clk);
      if (bist_fail != 4'h0) begin
        fail($sformatf("bist_fail %b after a clean pass", bist_fail));
      end
    end
    bist_read    = 1'b1;
    bist_address = 9'd17;
    bist_value   = 1'b0;
    @(negedge clk);
    bist_read = 1'b0;
    repeat (6) @(negedge clk);
    if (bist_fail != 4'hF) begin
      fail($sformatf("bist_fail %b after a wrong expected value", bist_fail));
    end
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    @(negedge clk);
    if (bist_fail != 4'h0) begin
      fail("bist_clear did not clear the fail flags");
    end
    bist_enable      = 1'b0;
    invalidate_tiles = 1'b1;
    @(negedge clk);
    invalidate_tiles = 1'b0;
    if (u_tile_cache.slot_valid != '0) begin
      fail("tiles valid after BIST and invalidate_tiles");
    end
    // same window again, so only a refill gives the right pixels
    window_version--;
    fills_before = fills_accepted;
    run_frames(1);
    if (fills_accepted == fills_before) begin
      fail("tiles stayed valid after BIST");
    end
    finish_test("bist_and_invalidate", errors_before);
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    void'($urandom(seed));

    rst_n            = 1'b0;
    run              = 1'b0;
    cache_off        = 1'b0;
    invalidate_tiles = 1'b0;
    bist_enable      = 1'b0;
    bist_write       = 1'b0;
    bist_read        = 1'b0;
    bist_address     = '0;
    bist_value       = 1'b0;
    bist_clear       = 1'b0;
    ready_mode       = 0;
    stall_left       = 0;
    partial_mode     = 1'b0;
    latency_minimum  = 1 << 30;
    latency_maximum  = 0;
    set_reference_lens();

    if (wanted("reference")) begin
      test_reference();
    end
    if (wanted("reset")) begin
      test_reset();
    end
    if (wanted("frame_start")) begin
      test_frame_start();
    end
    if (wanted("partial")) begin
      test_partial();
    end
    if (wanted("shadow")) begin
      test_shadow();
    end
    if (wanted("cache_off")) begin
      test_cache_off();
    end
    if (wanted("frame_end")) begin
      test_frame_end();
    end
    if (wanted("lens_terms")) begin
      test_lens_terms();
    end
    if (wanted("bist")) begin
      test_bist();
    end
    if (wanted("issue_gate")) begin
      test_issue_gate();
    end

    $finish;
  end

  final begin
    $display("INFO port latency: minimum %0d, maximum %0d cycles", latency_minimum, latency_maximum);
    $display("FIGURE hit_path_cycles %0d", latency_minimum);
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
