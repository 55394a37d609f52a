// ============================================================================
// tile_cache.sv
// Sixteen-tile sample cache with tags and fill control
// ============================================================================

module tile_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_gate_test,

  input  logic             cache_off,
  input  logic             invalidate_tiles,
  input  logic             frame_start,

  input  logic             lookup_valid,
  input  logic             lookup_inside,
  input  logic             lookup_row_end,
  input  logic [7:0]       lookup_column,
  input  logic [7:0]       lookup_row,
  input  logic             read_allow,
  output logic             lookup_done,
  output logic [3:0][29:0] bank_sample,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [4:0]       fill_tile_x,
  output logic [4:0]       fill_tile_y,
  output logic [3:0]       fill_slot,
  input  logic             quad_valid,
  output logic             quad_ready,
  input  logic             quad_beat,
  input  logic [3:0]       quad_slot,
  input  logic [3:0]       quad_index,
  input  logic [59:0]      quad_data,
  input  logic             fill_done,
  input  logic             fill_partial,

  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [8:0]       bist_address,
  input  logic             bist_value,
  input  logic             bist_clear,
  output logic [3:0]       bist_fail
);

  localparam int SLOTS = 16;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [3:0] slot_index (input logic [SLOTS-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (one_hot[k]) begin
        index = index | 4'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_slot (input logic [SLOTS-1:0] set);
    logic [3:0] index;
    index = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (set[k]) begin
        index = 4'(k);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0]            slot_filling;
  logic [SLOTS-1:0]            slot_partial;
  logic [SLOTS-1:0]            touched_row;
  logic [SLOTS-1:0]            touched_previous;
  logic [SLOTS-1:0]            last_read_slots;
  logic [SLOTS-1:0][4:0]       tag_x;
  logic [SLOTS-1:0][4:0]       tag_y;
  logic [SLOTS-1:0][SLOTS-1:0] newer_than;

  logic [SLOTS-1:0]            slot_held;
  assign slot_held = slot_valid | slot_filling;

  // ==========================================================================
  // Footprint of the tag stage
  // ==========================================================================

  logic [2:0] column_after;
  logic [2:0] row_after;
  logic [4:0] tile_x0;
  logic [4:0] tile_x1;
  logic [4:0] tile_y0;
  logic [4:0] tile_y1;
  logic [4:0] tile_x_ahead;
  logic       ahead_exists;

  assign column_after = lookup_column[2:0] + 3'd1;
  assign row_after    = lookup_row[2:0] + 3'd1;
  assign tile_x0      = lookup_column[7:3];
  assign tile_y0      = lookup_row[7:3];
  assign tile_x1      = tile_x0 + {4'd0, column_after == 3'd0};
  assign tile_y1      = tile_y0 + {4'd0, row_after == 3'd0};
  assign tile_x_ahead = tile_x1 + 5'd1;
  assign ahead_exists = tile_x1 != 5'd31;

  // ==========================================================================
  // Tag compare
  // ==========================================================================

  logic [SLOTS-1:0] x0_match;
  logic [SLOTS-1:0] x1_match;
  logic [SLOTS-1:0] y0_match;
  logic [SLOTS-1:0] y1_match;
  logic [SLOTS-1:0] ahead_match;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      x0_match[k]    = tag_x[k] == tile_x0;
      x1_match[k]    = tag_x[k] == tile_x1;
      y0_match[k]    = tag_y[k] == tile_y0;
      y1_match[k]    = tag_y[k] == tile_y1;
      ahead_match[k] = tag_x[k] == tile_x_ahead;
    end
  end

  // tiles 0 to 3: (x0, y0), (x1, y0), (x0, y1), (x1, y1)
  logic [3:0][SLOTS-1:0] tile_hit_slots;
  logic [3:0][SLOTS-1:0] tile_held_slots;
  logic [3:0]            tile_hit;
  logic [3:0]            tile_held;
  logic [3:0][3:0]       tile_slot;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [SLOTS-1:0] same_tile;
      same_tile          = (t[0] ? x1_match : x0_match) & (t[1] ? y1_match : y0_match);
      tile_hit_slots[t]  = slot_valid & same_tile;
      tile_held_slots[t] = slot_held & same_tile;
      tile_hit[t]        = |tile_hit_slots[t];
      tile_held[t]       = |tile_held_slots[t];
      tile_slot[t]       = slot_index(tile_hit_slots[t]);
    end
  end

  logic all_hit;
  logic footprint_valid;
  assign all_hit         = &tile_hit;
  assign footprint_valid = lookup_valid & lookup_inside;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic             quad_write;
  logic             banks_free;
  logic             fill_busy;
  logic             final_pixel;
  logic             read_issue;
  logic [SLOTS-1:0] read_slots;

  // The frame's last pixel waits until no fill is in flight, so that the
  // held span is never released under a fill.
  assign banks_free  = !quad_write & !bist_enable;
  assign lookup_done = lookup_valid & read_allow & (!lookup_inside | (all_hit & banks_free)) & !(final_pixel & fill_busy);
  assign read_issue  = lookup_done & lookup_inside;
  assign read_slots  = read_issue ? (tile_hit_slots[0] | tile_hit_slots[1] | tile_hit_slots[2] | tile_hit_slots[3]) : '0;

  logic [3:0][7:0] read_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       use_x1;
      logic       use_y1;
      logic [1:0] column_bits;
      logic [1:0] row_bits;
      use_x1          = lookup_column[0] ^ b[0];
      use_y1          = lookup_row[0] ^ b[1];
      column_bits     = use_x1 ? column_after[2:1] : lookup_column[2:1];
      row_bits        = use_y1 ? row_after[2:1] : lookup_row[2:1];
      read_address[b] = {tile_slot[{use_y1, use_x1}], row_bits, column_bits};
    end
  end

  // ==========================================================================
  // Quad write port
  // ==========================================================================

  logic [59:0] even_row_samples;
  logic [59:0] odd_row_samples;
  logic [7:0]  quad_address;
  logic        quad_accept;

  assign quad_accept = quad_valid & quad_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      quad_write <= 1'b0;
    end else begin
      quad_ready <= !bist_enable;
      quad_write <= quad_accept & quad_beat;
    end
  end

  logic even_clk;
  logic odd_clk;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (quad_accept & !quad_beat),
    .test_enable (clock_gate_test),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (quad_accept & quad_beat),
    .test_enable (clock_gate_test),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_row_samples <= quad_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_row_samples <= quad_data;
    quad_address    <= {quad_slot, quad_index};
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0][7:0]  bank_address;
  logic [3:0][29:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;

  assign bank_write_data[0] = even_row_samples[29:0];
  assign bank_write_data[1] = even_row_samples[59:30];
  assign bank_write_data[2] = odd_row_samples[29:0];
  assign bank_write_data[3] = odd_row_samples[59:30];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] = quad_write ? quad_address : read_address[b];
      bank_sample[b]  = bank_read_data[b][29:0];
    end
  end

  // Pin registers of the four banks. They share the enable, the read and the
  // BIST enable. A read address takes its column bits by bank bit 0 and its
  // row bits by bank bit 1, and a quad write sends one address to all, so
  // banks 0 and 2 share the column bits and banks 0 and 1 the row bits. The
  // address stays ungated because the bank enable holds the tag compare.
  logic            bank_enable_q;
  logic            bank_read_q;
  logic            bist_enable_q;
  logic [3:0][3:0] slot_q;
  logic [1:0][1:0] row_q;
  logic [1:0][1:0] column_q;
  logic [3:0][7:0] bank_address_q;

  always_ff @(posedge clk) begin
    bank_enable_q <= !bist_enable & (quad_write | read_issue);
    bank_read_q   <= !quad_write;
    bist_enable_q <= bist_enable;
    for (int b = 0; b < 4; b++) begin
      slot_q[b] <= bank_address[b][7:4];
    end
    for (int half = 0; half < 2; half++) begin
      row_q[half]    <= bank_address[2 * half][3:2];
      column_q[half] <= bank_address[half][1:0];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_address_q[b] = {slot_q[b], row_q[b / 2], column_q[b % 2]};
    end
  end

  sram_1p_256x32 u_bank_0 (
    .clk             (clk),
    .clock_gate_test (clock_gate_test),
    .enable_q        (bank_enable_q),
    .read_q          (bank_read_q),
    .address_q       (bank_address_q[0]),
    .write           (quad_write),
    .write_data      (bank_write_data[0]),
    .read_data       (bank_read_data[0]),
    .bist_enable     (bist_enable),
    .bist_enable_q   (bist_enable_q),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address[7:0]),
    .bist_value      (bist_value)
  );

  sram_1p_256x32 u_bank_1 (
    .clk             (clk),
    .clock_gate_test (clock_gate_test),
    .enable_q        (bank_enable_q),
    .read_q          (bank_read_q),
    .address_q       (bank_address_q[1]),
    .write           (quad_write),
    .write_data      (bank_write_data[1]),
    .read_data       (bank_read_data[1]),
    .bist_enable     (bist_enable),
    .bist_enable_q   (bist_enable_q),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address[7:0]),
    .bist_value      (bist_value)
  );

  sram_1p_256x32 u_bank_2 (
    .clk             (clk),
    .clock_gate_test (clock_gate_test),
    .enable_q        (bank_enable_q),
    .read_q          (bank_read_q),
    .address_q       (bank_address_q[2]),
    .write           (quad_write),
    .write_data      (bank_write_data[2]),
    .read_data       (bank_read_data[2]),
    .bist_enable     (bist_enable),
    .bist_enable_q   (bist_enable_q),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address[7:0]),
    .bist_value      (bist_value)
  );

  sram_1p_256x32 u_bank_3 (
    .clk             (clk),
    .clock_gate_test (clock_gate_test),
    .enable_q        (bank_enable_q),
    .read_q          (bank_read_q),
    .address_q       (bank_address_q[3]),
    .write           (quad_write),
    .write_data      (bank_write_data[3]),
    .read_data       (bank_read_data[3]),
    .bist_enable     (bist_enable),
    .bist_enable_q   (bist_enable_q),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address[7:0]),
    .bist_value      (bist_value)
  );

  // ==========================================================================
  // Miss and prefetch candidates
  // ==========================================================================

  logic       miss_pending;
  logic [4:0] miss_tile_x;
  logic [4:0] miss_tile_y;
  logic       miss_found;
  logic [4:0] miss_found_x;
  logic [4:0] miss_found_y;

  // first tile of the footprint that is neither resident nor being filled
  always_comb begin
    miss_found   = 1'b0;
    miss_found_x = tile_x0;
    miss_found_y = tile_y0;
    for (int t = 3; t >= 0; t--) begin
      if (!tile_held[t]) begin
        miss_found   = 1'b1;
        miss_found_x = t[0] ? tile_x1 : tile_x0;
        miss_found_y = t[1] ? tile_y1 : tile_y0;
      end
    end
  end

  logic [SLOTS-1:0] ahead_slots_y0;
  logic [SLOTS-1:0] ahead_slots_y1;
  logic             ahead_found;
  logic [4:0]       ahead_found_y;

  assign ahead_slots_y0 = ahead_exists ? (ahead_match & y0_match) : '0;
  assign ahead_slots_y1 = ahead_exists ? (ahead_match & y1_match) : '0;

  always_comb begin
    ahead_found   = 1'b0;
    ahead_found_y = tile_y0;
    if (ahead_exists & !(|(ahead_slots_y0 & slot_held))) begin
      ahead_found = 1'b1;
    end else if (ahead_exists & (tile_y1 != tile_y0) & !(|(ahead_slots_y1 & slot_held))) begin
      ahead_found   = 1'b1;
      ahead_found_y = tile_y1;
    end
  end

  logic       prefetch_want;
  logic [4:0] prefetch_tile_x;
  logic [4:0] prefetch_tile_y;

  // ==========================================================================
  // Replacement
  // ==========================================================================

  logic [SLOTS-1:0] protected_slots;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] fresh_slots;
  logic [SLOTS-1:0] evictable_slots;
  logic [SLOTS-1:0] candidate_slots;
  logic [SLOTS-1:0] newest_slots;
  logic [3:0]       victim;

  // The tag stage is the only place where a hit waits for its bank read,
  // because the read is issued in the cycle of its compare.
  assign protected_slots = footprint_valid
                         ? (tile_hit_slots[0] | tile_hit_slots[1] | tile_hit_slots[2] | tile_hit_slots[3]
                            | ahead_slots_y0 | ahead_slots_y1)
                         : '0;
  assign free_slots      = ~slot_held;
  assign evictable_slots = slot_valid & ~protected_slots;
  assign fresh_slots     = evictable_slots & ~touched_previous;
  assign candidate_slots = (|fresh_slots) ? fresh_slots : evictable_slots;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic beats_all;
      beats_all = candidate_slots[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          beats_all = beats_all & (!candidate_slots[j] | !newer_than[j][i]);
        end
        if (j > i) begin
          beats_all = beats_all & (!candidate_slots[j] | newer_than[i][j]);
        end
      end
      newest_slots[i] = beats_all;
    end
  end

  assign victim = (|free_slots) ? lowest_slot(free_slots) : slot_index(newest_slots);

  // ==========================================================================
  // Output row count
  // ==========================================================================

  logic       row_end;
  logic [9:0] output_row;
  logic       slot_clk;

  assign row_end     = lookup_done & lookup_row_end;
  assign final_pixel = lookup_valid & lookup_row_end & (output_row == 10'd1023);

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_row <= '0;
    end else if (frame_start) begin
      output_row <= '0;
    end else if (row_end) begin
      output_row <= output_row + 10'd1;
    end
  end

  // ==========================================================================
  // Fill requests
  // ==========================================================================

  logic       fill_discard;
  logic       clear_all;
  logic       request_miss;
  logic       request_prefetch;
  logic       request;
  logic [4:0] request_tile_x;
  logic [4:0] request_tile_y;

  assign clear_all        = frame_start | invalidate_tiles | bist_enable;
  assign request_miss     = !fill_busy & !clear_all & miss_pending;
  assign request_prefetch = !fill_busy & !clear_all & !miss_pending & prefetch_want & !cache_off & !final_pixel;
  assign request          = request_miss | request_prefetch;
  assign request_tile_x   = request_miss ? miss_tile_x : prefetch_tile_x;
  assign request_tile_y   = request_miss ? miss_tile_y : prefetch_tile_y;

  // Tags and the fill request load on request, whose final pixel and clear
  // terms are too deep for a gate latch. The gate opens on the shallower
  // request_window and the loads keep their condition.
  logic request_window;
  logic request_clk;

  assign request_window = !fill_busy & (miss_pending | (prefetch_want & !cache_off));

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_window),
    .test_enable (clock_gate_test),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_pending    <= 1'b0;
      miss_tile_x     <= '0;
      miss_tile_y     <= '0;
      prefetch_want   <= 1'b0;
      prefetch_tile_x <= '0;
      prefetch_tile_y <= '0;
    end else begin
      miss_pending <= footprint_valid & miss_found & !clear_all;
      miss_tile_x  <= miss_found_x;
      miss_tile_y  <= miss_found_y;

      if (request | clear_all | row_end) begin
        prefetch_want <= 1'b0;
      end else if (read_issue) begin
        prefetch_want   <= ahead_found & !lookup_row_end;
        prefetch_tile_x <= tile_x_ahead;
        prefetch_tile_y <= ahead_found_y;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy    <= 1'b0;
      fill_valid   <= 1'b0;
      fill_discard <= 1'b0;
    end else begin
      if (fill_valid & fill_ready) begin
        fill_valid <= 1'b0;
      end
      if (fill_done) begin
        fill_busy <= 1'b0;
      end
      if (clear_all & fill_busy & !fill_done) begin
        fill_discard <= 1'b1;
      end
      if (request) begin
        fill_busy    <= 1'b1;
        fill_valid   <= 1'b1;
        fill_discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot   <= '0;
      fill_tile_x <= '0;
      fill_tile_y <= '0;
    end else if (request) begin
      fill_slot   <= victim;
      fill_tile_x <= request_tile_x;
      fill_tile_y <= request_tile_y;
    end
  end

  // ==========================================================================
  // Slot state update
  // ==========================================================================

  logic             completed;
  logic [SLOTS-1:0] left_slots;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] filling_next;
  logic [SLOTS-1:0] partial_next;
  logic [SLOTS-1:0] touched_row_next;
  logic [SLOTS-1:0] touched_previous_next;

  assign completed  = fill_done & !fill_discard;
  assign left_slots = (lookup_done & cache_off) ? (last_read_slots & ~read_slots) : '0;

  always_comb begin
    valid_next            = slot_valid & ~left_slots;
    filling_next          = slot_filling;
    partial_next          = slot_partial;
    touched_row_next      = touched_row | read_slots;
    touched_previous_next = touched_previous;

    // partial tiles live until the end of the output row
    if (row_end) begin
      valid_next            = valid_next & ~slot_partial;
      partial_next          = '0;
      touched_previous_next = touched_row_next;
      touched_row_next      = '0;
    end

    if (fill_done) begin
      filling_next[fill_slot] = 1'b0;
    end
    if (completed) begin
      valid_next[fill_slot]   = 1'b1;
      partial_next[fill_slot] = fill_partial;
    end

    if (request) begin
      valid_next[victim]            = 1'b0;
      filling_next[victim]          = 1'b1;
      partial_next[victim]          = 1'b0;
      touched_row_next[victim]      = 1'b0;
      touched_previous_next[victim] = 1'b0;
    end

    if (clear_all) begin
      valid_next            = '0;
      partial_next          = '0;
      touched_row_next      = '0;
      touched_previous_next = '0;
    end
  end

  // Slot state and the row count change only on a clear, a fill request or
  // completion, or a lookup at the row end. Valid tiles also leave on every
  // lookup with the cache off. The lookup terms are taken ahead of the tag
  // compare, so both gates open on a superset.
  logic slot_enable;
  logic valid_enable;
  logic valid_clk;

  assign slot_enable  = clear_all | fill_done | request_window | (lookup_valid & lookup_row_end);
  assign valid_enable = slot_enable | (lookup_valid & cache_off);

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (slot_clk)
  );

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_filling     <= '0;
      slot_partial     <= '0;
      touched_previous <= '0;
    end else begin
      slot_filling     <= filling_next;
      slot_partial     <= partial_next;
      touched_previous <= touched_previous_next;
    end
  end

  // The read slots come from the tag compare, which must stay out of any
  // gate enable, so these two keep the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched_row     <= '0;
      last_read_slots <= '0;
    end else begin
      touched_row <= touched_row_next;
      if (lookup_done) begin
        last_read_slots <= read_slots;
      end
    end
  end

  always_ff @(posedge request_clk) begin
    if (request) begin
      tag_x[victim] <= request_tile_x;
      tag_y[victim] <= request_tile_y;
    end
  end

  // completion order, newer_than[i][j] kept for i < j only
  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (completed),
    .test_enable (clock_gate_test),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_than <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (4'(i) == fill_slot) begin
            newer_than[i][j] <= 1'b1;
          end
          if (4'(j) == fill_slot) begin
            newer_than[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic [2:0] bist_check;
  logic [2:0] bist_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check  <= '0;
      bist_expect <= '0;
      bist_fail   <= '0;
    end else begin
      bist_check  <= {bist_check[1:0], bist_enable & bist_read};
      bist_expect <= {bist_expect[1:0], bist_value};
      for (int b = 0; b < 4; b++) begin
        if (bist_clear) begin
          bist_fail[b] <= 1'b0;
        end else if (bist_check[2] & (bank_read_data[b] != {32{bist_expect[2]}})) begin
          bist_fail[b] <= 1'b1;
        end
      end
    end
  end

endmodule
