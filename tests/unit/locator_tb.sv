// ============================================================================
// locator_tb.sv
// Unit testbench of the locator against the blend rule
// ============================================================================

module locator_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic             cal_block;
  logic [3:0]       cal_read_valid;
  logic [3:0][8:0]  cal_read_address;
  logic [3:0][63:0] cal_read_data;
  logic [3:0]       val_read_valid;
  logic [3:0][5:0]  val_read_row;
  logic [3:0][5:0]  val_read_column;
  logic [3:0][31:0] val_read_data;
  logic [6:0]       rows_complete;
  logic [6:0]       rows_valid;
  logic             fill_valid;
  logic             fill_ready;
  logic [4:0]       fill_tile_x;
  logic [4:0]       fill_tile_y;
  logic [3:0]       fill_slot;
  logic             quad_valid;
  logic             quad_ready;
  logic             quad_beat;
  logic [3:0]       quad_slot;
  logic [3:0]       quad_index;
  logic [59:0]      quad_data;
  logic             fill_done;
  logic             fill_partial;
  logic [6:0]       base_row;
  logic             span_error;
  logic             step_error;

  locator #(
    .TRIANGLES (2)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_gate_test  (1'b0),
    .cal_block        (cal_block),
    .cal_read_valid   (cal_read_valid),
    .cal_read_address (cal_read_address),
    .cal_read_data    (cal_read_data),
    .val_read_valid   (val_read_valid),
    .val_read_row     (val_read_row),
    .val_read_column  (val_read_column),
    .val_read_data    (val_read_data),
    .rows_complete    (rows_complete),
    .rows_valid       (rows_valid),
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
    .base_row         (base_row),
    .span_error       (span_error),
    .step_error       (step_error)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Calibration and core values
  // --------------------------------------------------------------------------

  logic [31:0] calibration [4096];
  logic [29:0] color [64][64];
  int          block_percent = 0;
  int          ready_percent = 100;

  function automatic int saturate(input logic [9:0] field);
    int value;
    value = int'($signed(field));
    if (value > 255) value = 255;
    if (value < -256) value = -256;
    return value;
  endfunction

  function automatic longint position_x(input int row, input int column);
    int nominal;
    nominal = 64 * (8 * column + 4 * (row % 2) + 2) + saturate(calibration[64 * row + column][9:0]);
    return longint'(nominal);
  endfunction

  function automatic longint position_y(input int row, input int column);
    int nominal;
    nominal = 64 * (7 * row + 35) + saturate(calibration[64 * row + column][19:10]);
    return longint'(nominal);
  endfunction

  // calibration banks: bank 2 (r mod 2) + (c mod 2 xor r bit 1), word 16 (r >> 1) + (c >> 2)
  function automatic logic [63:0] calibration_word(input int bank, input int address);
    logic [63:0] word;
    int row_half;
    int group;
    word     = '0;
    row_half = address / 16;
    group    = address % 16;
    for (int row = 2 * row_half; row < 2 * row_half + 2; row++) begin
      for (int column = 4 * group; column < 4 * group + 4; column++) begin
        if (2 * (row % 2) + ((column % 2) ^ ((row / 2) % 2)) == bank) begin
          if (((column / 2) % 2) == 1) word[63:32] = calibration[64 * row + column];
          else word[31:0] = calibration[64 * row + column];
        end
      end
    end
    return word;
  endfunction

  logic [3:0]      cal_pipe_valid [2];
  logic [3:0][8:0] cal_pipe_address [2];
  logic [3:0]      val_pipe_valid [2];
  logic [3:0][5:0] val_pipe_row [2];
  logic [3:0][5:0] val_pipe_column [2];
  int              protocol_errors = 0;

  always @(posedge clk) begin
    cal_pipe_valid[0]   <= cal_read_valid;
    cal_pipe_address[0] <= cal_read_address;
    cal_pipe_valid[1]   <= cal_pipe_valid[0];
    cal_pipe_address[1] <= cal_pipe_address[0];
    for (int bank = 0; bank < 4; bank++) begin
      if (cal_pipe_valid[1][bank]) cal_read_data[bank] <= calibration_word(bank, int'(cal_pipe_address[1][bank]));
      else cal_read_data[bank] <= {$urandom, $urandom};
    end

    val_pipe_valid[0]  <= val_read_valid;
    val_pipe_row[0]    <= val_read_row;
    val_pipe_column[0] <= val_read_column;
    val_pipe_valid[1]  <= val_pipe_valid[0];
    val_pipe_row[1]    <= val_pipe_row[0];
    val_pipe_column[1] <= val_pipe_column[0];
    for (int bank = 0; bank < 4; bank++) begin
      if (!val_pipe_valid[1][bank]) val_read_data[bank] <= $urandom;
      else if (val_pipe_row[1][bank] >= rows_valid[5:0] && !rows_valid[6]) val_read_data[bank] <= '0;
      else val_read_data[bank] <= {2'b00, color[val_pipe_row[1][bank]][val_pipe_column[1][bank]]};
    end

    if (rst_n) begin
      if (cal_read_valid != 4'd0 && cal_block) begin
        protocol_errors++;
        $display("FAIL calibration read while blocked at %0t", $time);
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (val_read_valid[bank]) begin
          if (2 * int'(val_read_row[bank][0]) + int'(val_read_column[bank][0]) != bank) begin
            protocol_errors++;
            $display("FAIL core value read in the wrong bank %0d", bank);
          end
          if (!rows_complete[6] && val_read_row[bank] >= rows_complete[5:0]) begin
            protocol_errors++;
            $display("FAIL core value read of incomplete row %0d", val_read_row[bank]);
          end
        end
      end
    end
    cal_block <= rst_n && ($urandom % 100) < block_percent;
    quad_ready <= ($urandom % 100) < ready_percent;
  end

  // --------------------------------------------------------------------------
  // Reference: specification 4.2 and 4.3 by search over every triangle
  // --------------------------------------------------------------------------

  // triangles of cell (s, c) in vertex order: even a V0 V1 V2, even b V1 V3 V2,
  // odd a V0 V3 V2, odd b V0 V1 V3
  function automatic void triangle_corners(input int strip, input int column, input int half,
                                           output int corner_row [3], output int corner_column [3]);
    if (strip % 2 == 0 && half == 0) begin
      corner_row = '{strip, strip, strip + 1};
      corner_column = '{column, column + 1, column};
    end else if (strip % 2 == 0) begin
      corner_row = '{strip, strip + 1, strip + 1};
      corner_column = '{column + 1, column + 1, column};
    end else if (half == 0) begin
      corner_row = '{strip, strip + 1, strip + 1};
      corner_column = '{column, column + 1, column};
    end else begin
      corner_row = '{strip, strip, strip + 1};
      corner_column = '{column, column + 1, column + 1};
    end
  endfunction

  function automatic longint edge_value(input longint ax, input longint ay, input longint bx, input longint by,
                                        input longint px, input longint py);
    return (bx - ax) * (py - ay) - (by - ay) * (px - ax);
  endfunction

  function automatic bit edge_accepts(input longint ax, input longint ay, input longint bx, input longint by,
                                      input longint px, input longint py);
    longint value;
    value = edge_value(ax, ay, bx, by, px, py);
    return value > 0 || (value == 0 && (by < ay || (by == ay && bx > ax)));
  endfunction

  typedef struct {
    bit          present;
    bit          span_bad;
    logic [29:0] value;
  } expected_t;

  // shares of 1/1024, two divisions for the three channels
  function automatic logic [29:0] shares_blend(input longint weight [3], input longint area,
                                               input int corner_row [3], input int corner_column [3]);
    logic [29:0] value;
    longint share [3];
    share[0] = (1024 * weight[0]) / area;
    share[1] = (1024 * weight[1]) / area;
    share[2] = 1024 - share[0] - share[1];
    for (int channel = 0; channel < 3; channel++) begin
      longint mixed;
      mixed = 512;
      for (int k = 0; k < 3; k++) begin
        mixed += share[k] * longint'(color[corner_row[k]][corner_column[k]][10 * channel +: 10]);
      end
      value[10 * channel +: 10] = 10'(mixed >> 10);
    end
    return value;
  endfunction

  function automatic expected_t reference(input int i, input int j, input int base);
    expected_t result;
    longint px;
    longint py;
    int corner_row [3];
    int corner_column [3];
    longint vx [3];
    longint vy [3];
    longint weight [3];
    longint area;
    bit found;
    result.present  = 0;
    result.span_bad = 0;
    result.value    = '0;
    px = 128 * i;
    py = 128 * j;
    found = 0;
    for (int strip = 0; strip < 63 && !found; strip++) begin
      for (int column = 0; column < 63 && !found; column++) begin
        for (int half = 0; half < 2 && !found; half++) begin
          triangle_corners(strip, column, half, corner_row, corner_column);
          for (int k = 0; k < 3; k++) begin
            vx[k] = position_x(corner_row[k], corner_column[k]);
            vy[k] = position_y(corner_row[k], corner_column[k]);
          end
          if (edge_accepts(vx[0], vy[0], vx[1], vy[1], px, py)
              && edge_accepts(vx[1], vy[1], vx[2], vy[2], px, py)
              && edge_accepts(vx[2], vy[2], vx[0], vy[0], px, py)) begin
            found = 1;
            weight[0] = edge_value(vx[1], vy[1], vx[2], vy[2], px, py);
            weight[1] = edge_value(vx[2], vy[2], vx[0], vy[0], px, py);
            weight[2] = edge_value(vx[0], vy[0], vx[1], vy[1], px, py);
            area = weight[0] + weight[1] + weight[2];
            result.span_bad = strip < base || strip + 1 > base + 21;
            result.present = area >= 65536 && !result.span_bad;
            if (result.present) begin
              result.value = shares_blend(weight, area, corner_row, corner_column);
            end
          end
        end
      end
    end
    return result;
  endfunction

  // Reference walk of specification 4.4 over the cells of one sample row of a
  // tile, giving the value of the triangle that each walk ends in.
  function automatic bit cell_accepts(input int row_a, input int column_a, input int row_b, input int column_b,
                                      input longint px, input longint py);
    return edge_accepts(position_x(row_a, column_a), position_y(row_a, column_a),
                        position_x(row_b, column_b), position_y(row_b, column_b), px, py);
  endfunction

  function automatic expected_t triangle_value(input int strip, input int column, input int half,
                                               input longint px, input longint py, input int base);
    expected_t result;
    int corner_row [3];
    int corner_column [3];
    longint vx [3];
    longint vy [3];
    longint weight [3];
    longint area;
    triangle_corners(strip, column, half, corner_row, corner_column);
    for (int k = 0; k < 3; k++) begin
      vx[k] = position_x(corner_row[k], corner_column[k]);
      vy[k] = position_y(corner_row[k], corner_column[k]);
    end
    result.present = 0;
    result.span_bad = 0;
    result.value = '0;
    if (edge_accepts(vx[0], vy[0], vx[1], vy[1], px, py) && edge_accepts(vx[1], vy[1], vx[2], vy[2], px, py)
        && edge_accepts(vx[2], vy[2], vx[0], vy[0], px, py)) begin
      weight[0] = edge_value(vx[1], vy[1], vx[2], vy[2], px, py);
      weight[1] = edge_value(vx[2], vy[2], vx[0], vy[0], px, py);
      weight[2] = edge_value(vx[0], vy[0], vx[1], vy[1], px, py);
      area = weight[0] + weight[1] + weight[2];
      result.span_bad = strip < base || strip + 1 > base + 21;
      result.present = area >= 65536 && !result.span_bad;
      if (result.present) begin
        result.value = shares_blend(weight, area, corner_row, corner_column);
      end
    end
    return result;
  endfunction

  typedef struct {
    expected_t sample [8];
    int        limits;
  } walk_row_t;

  function automatic walk_row_t walk_reference(input int tile_x, input int j, input int base);
    walk_row_t result;
    int strip;
    int column;
    longint px;
    longint py;
    bit ended;
    expected_t found;
    strip = (2 * j - 35) >= 0 ? (2 * j - 35) / 7 : -1;
    strip = strip < 0 ? 0 : (strip > 62 ? 62 : strip);
    column = (16 * tile_x - 2 - 4 * (strip % 2)) >= 0 ? (16 * tile_x - 2 - 4 * (strip % 2)) / 8 : -1;
    column = column < 0 ? 0 : (column > 62 ? 62 : column);
    result.limits = 0;
    py = 128 * j;
    for (int n = 0; n < 8; n++) begin
      int sample_x;
      sample_x = 128 * (8 * tile_x + n);
      px = longint'(sample_x);
      result.sample[n].present = 0;
      result.sample[n].span_bad = 0;
      result.sample[n].value = '0;
      ended = 0;
      for (int step = 1; step <= 16 && !ended; step++) begin
        found = triangle_value(strip, column, 0, px, py, base);
        if (!(found.present || found.span_bad) && !cell_contains(strip, column, 0, px, py)) begin
          found = triangle_value(strip, column, 1, px, py, base);
        end
        if (cell_contains(strip, column, 0, px, py) || cell_contains(strip, column, 1, px, py)) begin
          result.sample[n] = found;
          ended = 1;
        end else if (strip > 0 && !cell_accepts(strip, column, strip, column + 1, px, py)) begin
          strip--;
        end else if (strip < 62 && !cell_accepts(strip + 1, column + 1, strip + 1, column, px, py)) begin
          strip++;
        end else if (column > 0 && !cell_accepts(strip + 1, column, strip, column, px, py)) begin
          column--;
        end else if (column < 62 && !cell_accepts(strip, column + 1, strip + 1, column + 1, px, py)) begin
          column++;
        end else begin
          ended = 1;
        end
        if (!ended && step == 16) result.limits++;
      end
    end
    return result;
  endfunction

  function automatic bit cell_contains(input int strip, input int column, input int half, input longint px, input longint py);
    int r [3];
    int c [3];
    triangle_corners(strip, column, half, r, c);
    return cell_accepts(r[0], c[0], r[1], c[1], px, py) && cell_accepts(r[1], c[1], r[2], c[2], px, py)
           && cell_accepts(r[2], c[2], r[0], c[0], px, py);
  endfunction

  // --------------------------------------------------------------------------
  // Fills
  // --------------------------------------------------------------------------

  longint issued_steps = 0;
  longint busy_cycles = 0;
  longint blocked_cycles = 0;
  int     span_pulses = 0;
  int     step_pulses = 0;
  int     fills_done = 0;
  int     rows_step = 0;
  int     cycle_count = 0;
  int     walk_differs = 0;

  logic [29:0] received [8][8];
  bit          seen [8][8];
  bit          in_fill = 0;
  int          beats;
  int          fill_cycles;
  int          fill_steps;
  int          first_issue;
  int          last_issue;
  int          expected_slot;
  bit          order_ok;
  bit          slot_ok;
  bit          partial;
  int          pending_index;
  logic [29:0] even_row [2];

  // The pipeline clock must not tick at the end of a cycle without a fill.
  int idle_edges = 0;
  int fill_edges = 0;

  always @(posedge dut.pipeline_clk) begin
    if (rst_n && dut.fill_state == dut.FILL_IDLE) idle_edges++;
    else fill_edges++;
  end

  // monitor of every port, sampled at the clock edge
  always @(posedge clk) begin
    if (span_error) span_pulses++;
    if (step_error) step_pulses++;
    cycle_count++;
    if (rows_step > 0 && !rows_complete[6] && cycle_count % rows_step == 0) begin
      rows_complete <= rows_complete + 7'd1;
      rows_valid    <= rows_valid + 7'd1;
    end
    if (fill_valid && fill_ready) begin
      fill_valid <= 1'b0;
    end
    if (in_fill) begin
      fill_cycles++;
      if (cal_read_valid != 4'd0) begin
        issued_steps++;
        fill_steps++;
        if (first_issue < 0) first_issue = fill_cycles;
        last_issue = fill_cycles;
      end else if (cal_block && dut.issue_valid) begin
        blocked_cycles++;
      end
      if (quad_valid && quad_ready) begin
        beats++;
        if (quad_slot != 4'(expected_slot)) slot_ok = 0;
        if (!quad_beat) begin
          if (pending_index >= 0) order_ok = 0;
          pending_index = int'(quad_index);
          even_row[0] = quad_data[29:0];
          even_row[1] = quad_data[59:30];
        end else begin
          if (pending_index != int'(quad_index)) order_ok = 0;
          pending_index = -1;
          for (int k = 0; k < 2; k++) begin
            int row;
            int column;
            row = 2 * int'(quad_index[3:2]);
            column = 2 * int'(quad_index[1:0]) + k;
            if (seen[row][column]) order_ok = 0;
            seen[row][column] = 1;
            seen[row + 1][column] = 1;
            received[row][column] = even_row[k];
            received[row + 1][column] = k == 0 ? quad_data[29:0] : quad_data[59:30];
          end
        end
      end
      if (fill_done) begin
        partial = fill_partial;
        fills_done++;
        in_fill = 0;
      end
    end
  end

  task automatic run_fill(input int tile_x, input int tile_y, input int slot, input int base, input string label);
    expected_t   expected;
    expected_t   searched;
    int          expected_limits;
    int          span_before;
    int          step_before;
    int          done_before;
    int          wait_cycles;
    bit          expected_partial;
    int          mismatches;
    int          absent;

    @(posedge clk);
    #1;
    foreach (seen[a, b]) seen[a][b] = 0;
    span_before   = span_pulses;
    step_before   = step_pulses;
    done_before   = fills_done;
    beats         = 0;
    fill_cycles   = 0;
    fill_steps    = 0;
    first_issue   = -1;
    last_issue    = 0;
    order_ok      = 1;
    slot_ok       = 1;
    pending_index = -1;
    partial       = 0;
    expected_slot = slot;
    in_fill       = 1;
    base_row      = 7'(base);
    fill_valid    = 1'b1;
    fill_tile_x   = 5'(tile_x);
    fill_tile_y   = 5'(tile_y);
    fill_slot     = 4'(slot);
    wait_cycles   = 0;
    while (fills_done == done_before && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
    end
    check(fills_done == done_before + 1, $sformatf("%s: fill_done seen", label));
    in_fill = 0;
    if (first_issue >= 0) busy_cycles += longint'(last_issue) - longint'(first_issue) + 1;

    mismatches = 0;
    absent = 0;
    expected_partial = 0;
    expected_limits = 0;
    for (int row = 0; row < 8; row++) begin
      walk_row_t walked;
      walked = walk_reference(tile_x, 8 * tile_y + row, base);
      expected_limits += walked.limits;
      for (int column = 0; column < 8; column++) begin
        expected = walked.sample[column];
        if (!expected.present) absent++;
        searched = reference(8 * tile_x + column, 8 * tile_y + row, base);
        if (searched.value !== expected.value) walk_differs++;
        if (expected.span_bad) expected_partial = 1;
        if (!seen[row][column] || received[row][column] !== expected.value) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("  %s sample (%0d, %0d): got %h expected %h present %0d", label,
                     8 * tile_x + column, 8 * tile_y + row, received[row][column], expected.value,
                     expected.present);
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of 64 samples differ", label, mismatches));
    check(beats == 32 && order_ok && slot_ok, $sformatf("%s: beats %0d, order %0d, slot %0d", label, beats, order_ok, slot_ok));
    check(partial == expected_partial, $sformatf("%s: fill_partial %0d, expected %0d", label, partial, expected_partial));
    check((span_pulses > span_before) == expected_partial,
          $sformatf("%s: span_error pulses %0d", label, span_pulses - span_before));
    check(step_pulses - step_before == expected_limits,
          $sformatf("%s: step_error pulses %0d, expected %0d", label, step_pulses - step_before, expected_limits));
    $display("  %s: tile (%0d, %0d), %0d steps issued over %0d cycles, fill %0d cycles, %0d absent, %0d mismatches",
             label, tile_x, tile_y, fill_steps, last_issue - first_issue + 1, fill_cycles, absent, mismatches);
  endtask

  // first lattice row that a tile row can need
  function automatic int low_row(input int tile_y);
    int value;
    value = (16 * tile_y - 40) >= 0 ? (16 * tile_y - 40) / 7 : -((40 - 16 * tile_y + 6) / 7);
    return value < 0 ? 0 : (value > 63 ? 63 : value);
  endfunction

  task automatic load_calibration(input int spread, input int saturated);
    for (int index = 0; index < 4096; index++) begin
      int dx;
      int dy;
      dx = int'($urandom % (2 * spread + 1)) - spread;
      dy = int'($urandom % (2 * spread + 1)) - spread;
      calibration[index] = {12'($urandom), 10'(dy), 10'(dx)};
    end
    for (int count = 0; count < saturated; count++) begin
      int index;
      index = int'($urandom % 4096);
      calibration[index][9:0] = ($urandom % 2) != 0 ? 10'sd300 + 10'($urandom % 200) : -10'sd300 - 10'($urandom % 200);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  expected_t hull_sample;

  initial begin
    automatic int tiles_x [12] = '{0, 31, 0, 31, 15, 7, 22, 3, 12, 28, 1, 18};
    automatic int tiles_y [12] = '{0, 31, 31, 0, 16, 9, 5, 28, 12, 20, 14, 2};

    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 64; column++) begin
        color[row][column] = ($urandom % 8 == 0) ? 30'd0 : 30'($urandom);
      end
    end
    load_calibration(128, 0);
    fill_valid    = 1'b0;
    fill_tile_x   = '0;
    fill_tile_y   = '0;
    fill_slot     = '0;
    base_row      = '0;
    rows_complete = 7'd64;
    rows_valid    = 7'd64;
    cal_block     = 1'b0;
    quad_ready    = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // throughput: no calibration blocking, back end always ready
    for (int tile = 0; tile < 12; tile++) begin
      run_fill(tiles_x[tile], tiles_y[tile], tile, low_row(tiles_y[tile]), "plain");
    end
    $display("FIGURE steps_per_cycle %0.3f", real'(issued_steps) / real'(busy_cycles));

    // blocked calibration cycles and a slow back end
    block_percent = 15;
    ready_percent = 60;
    issued_steps = 0;
    busy_cycles = 0;
    blocked_cycles = 0;
    for (int tile = 0; tile < 6; tile++) begin
      int tile_y;
      tile_y = int'($urandom % 32);
      run_fill(int'($urandom % 32), tile_y, tile, low_row(tile_y), "blocked");
    end
    $display("  blocked: %0.3f steps a cycle, %0.3f a cycle in which no request was held back",
             real'(issued_steps) / real'(busy_cycles),
             real'(issued_steps) / real'(busy_cycles - blocked_cycles));

    // core reset in the middle of a fill, then a fill from a clean start
    @(posedge clk);
    #1;
    base_row    = 7'(low_row(13));
    fill_valid  = 1'b1;
    fill_tile_x = 5'd9;
    fill_tile_y = 5'd13;
    fill_slot   = 4'd2;
    repeat (40) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    check(!quad_valid && !fill_ready && val_read_valid == 4'd0 && cal_read_valid == 4'd0,
          "outputs quiet during reset");
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    run_fill(9, 13, 2, low_row(13), "after reset");

    // Core reset with a sample in the blend's color stage. The pipeline clock
    // stops in reset, so only the reset itself can clear the stage's flag.
    @(posedge clk);
    #1;
    base_row    = 7'(low_row(13));
    fill_valid  = 1'b1;
    fill_tile_x = 5'd9;
    fill_tile_y = 5'd13;
    fill_slot   = 4'd2;
    begin
      int cycles;
      cycles = 0;
      while (!dut.u_blend.color_valid && cycles < 5000) begin
        @(posedge clk);
        #1;
        cycles++;
      end
      check(dut.u_blend.color_valid, "a sample reaches the color stage before the reset");
      rst_n = 1'b0;
      #1;
      check(!dut.u_blend.color_valid, "color_valid clear right after the reset");
      repeat (4) @(posedge clk);
      #1;
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #1;
      check(!dut.u_blend.color_valid, "color_valid still clear before the next fill");
    end
    run_fill(9, 13, 2, low_row(13), "after a reset in the color stage");

    // span rule: base_row above the lowest rows of the tile, and far below
    block_percent = 5;
    ready_percent = 90;
    run_fill(10, 16, 3, 32, "span low");
    run_fill(11, 16, 4, 7, "span high");

    // rows arriving during the fill
    @(posedge clk);
    #1;
    rows_complete = 7'd0;
    rows_valid    = 7'd0;
    rows_step     = 6;
    run_fill(9, 11, 5, low_row(11), "rows arriving");
    rows_step     = 0;
    @(posedge clk);
    #1;
    rows_complete = 7'd64;
    rows_valid    = 7'd64;

    // nominal lattice: samples on edges and corners exercise the ownership rule
    load_calibration(0, 0);
    for (int tile = 0; tile < 4; tile++) begin
      int tile_y;
      tile_y = 4 + 7 * tile;
      run_fill(3 + 9 * tile, tile_y, tile, low_row(tile_y), "nominal");
    end

    // Every core 1 px up puts sample row 80 on lattice row 18, whose walks
    // start in strip 17; the ownership rule gives the point to strip 18, the
    // first one of the span.
    for (int index = 0; index < 4096; index++) begin
      calibration[index][19:10] = -10'sd64;
    end
    run_fill(5, 10, 6, 18, "ownership");

    check(walk_differs == 0, $sformatf("walk and search differ at %0d samples with offsets within 2 px", walk_differs));
    walk_differs = 0;

    // rows 20 and 21 brought within 1.7 px of each other at columns 9 to 13,
    // so their triangles keep a positive area below AREA_MIN
    load_calibration(0, 0);
    for (int column = 9; column <= 13; column++) begin
      calibration[64 * 20 + column][19:10] = 10'sd170;
      calibration[64 * 21 + column][19:10] = -10'sd170;
    end
    run_fill(5, 11, 7, low_row(11), "thin");

    // lattice row 21 folded above row 20 at columns 9 to 13, and cores
    // (30, 20) and (30, 21) moved onto each other
    load_calibration(0, 0);
    for (int column = 9; column <= 13; column++) begin
      calibration[64 * 20 + column][19:10] = 10'sd255;
      calibration[64 * 21 + column][19:10] = -10'sd256;
    end
    calibration[64 * 30 + 20][9:0] = 10'sd255;
    calibration[64 * 30 + 21][9:0] = -10'sd256;
    run_fill(5, 10, 7, low_row(10), "folded");
    run_fill(5, 11, 8, low_row(11), "folded");
    run_fill(10, 15, 9, low_row(15), "collapsed");
    run_fill(10, 16, 10, low_row(16), "collapsed");
    walk_differs = 0;

    // Core (0, 5) 4 px up and cores (0, 6) and (0, 7) 0.6 px down: sample
    // (26, 18) lies just inside the hull in cell (0, 6), yet fails the top
    // edge of cell (0, 5), where its walk starts from sample (25, 18).
    load_calibration(0, 0);
    calibration[5][19:10] = -10'sd256;
    calibration[6][19:10] = 10'sd40;
    calibration[7][19:10] = 10'sd40;
    for (int column = 5; column <= 8; column++) begin
      color[0][column] = 30'h1234_5678 + 30'(column);
      color[1][column] = 30'h0765_4321 + 30'(column);
    end
    run_fill(3, 2, 11, low_row(2), "hull");
    hull_sample = reference(26, 18, low_row(2));
    check(hull_sample.present && seen[2][2] && received[2][2] === hull_sample.value,
          $sformatf("hull: sample (26, 18) got %h, owner value %h", received[2][2], hull_sample.value));
    check(!cell_contains(0, 5, 0, 128 * 26, 128 * 18) && !cell_contains(0, 5, 1, 128 * 26, 128 * 18)
          && !cell_accepts(0, 5, 0, 6, 128 * 26, 128 * 18) && !cell_accepts(0, 6, 1, 6, 128 * 26, 128 * 18),
          "hull: sample (26, 18) fails the top and right edges of cell (0, 5)");

    // saturated offsets
    load_calibration(128, 400);
    for (int tile = 0; tile < 4; tile++) begin
      int tile_y;
      tile_y = int'($urandom % 32);
      run_fill(int'($urandom % 32), tile_y, tile, low_row(tile_y), "saturated");
    end

    check(protocol_errors == 0, $sformatf("%0d protocol errors", protocol_errors));
    check(idle_edges == 0, $sformatf("%0d pipeline clock edges between fills", idle_edges));
    $display("  pipeline clock: %0d edges during fills, %0d between", fill_edges, idle_edges);
    $display("  saturated offsets: the walk and the search differ at %0d samples", walk_differs);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
