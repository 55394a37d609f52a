// ============================================================================
// sensor_ring.sv
// Four-line sensor ring from pixel clock to core clock
// ============================================================================

module sensor_ring (
  // pixel port
  input  logic                  clk_pix,
  input  logic                  rst_pix_n,
  input  logic                  rst_pointer_n,
  input  logic                  clock_gate_test,
  input  logic                  pix_valid,
  input  logic                  pix_sof,
  input  logic                  pix_eol,
  input  logic [29:0]           pix_data,
  output logic                  pix_ready,

  // core side
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  ring_clear,
  output logic                  overrun,

  // oldest two lines, for the sampler
  output logic                  head_valid,
  output logic                  head_start,
  output logic                  head_parity,
  output logic                  next_valid,
  output logic                  next_start,
  input  logic                  line_free,

  // pixels x and x + 1 of both lines, three cycles after the read
  input  logic                  pixel_read,
  input  logic [8:0]            pixel_read_x,
  output logic [1:0][29:0]      even_row_pixels,
  output logic [1:0][29:0]      odd_row_pixels,

  // BIST, through port A on the core clock
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [8:0]            bist_address,
  input  logic                  bist_value,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  // --------------------------------------------------------------------------
  // Pixel side
  // --------------------------------------------------------------------------

  logic        valid_q;
  logic        sof_q;
  logic        eol_q;
  logic [29:0] data_q;
  logic        ready_seen;

  logic        window_open;
  logic [8:0]  line_number;
  logic        in_line;
  logic        keep;
  logic [9:0]  column;
  logic        start_pending;
  logic [2:0]  allocate_pointer;
  logic        commit_first;
  logic        commit_second;
  logic [2:0]  write_pointer;
  logic [2:0]  write_pointer_gray;
  logic        overrun_toggle;
  logic [2:0]  read_pointer_gray_pix;
  logic [2:0]  read_pointer_pix;
  logic [2:0]  read_pointer;
  logic [1:0]  read_slot;
  logic [2:0]  read_pointer_gray;

  logic [3:0]  slot_start;

  logic        line_begin;
  logic        line_end;
  logic        window_now;
  logic [8:0]  line_number_now;
  logic [9:0]  column_now;
  logic        start_pending_now;
  logic [2:0]  occupied;
  logic        space_now;
  logic        accept;
  logic        drop;
  logic        keep_now;
  logic        store;
  logic        commit;
  logic [2:0]  allocate_pointer_next;
  logic        keep_next;
  logic [2:0]  occupied_next;

  // Boundary registers. ready_seen is pix_ready as the source saw it with the
  // registered pixel.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      valid_q    <= 1'b0;
      sof_q      <= 1'b0;
      eol_q      <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q    <= pix_valid;
      sof_q      <= pix_sof;
      eol_q      <= pix_eol;
      ready_seen <= pix_ready;
    end
  end

  always_ff @(posedge clk_pix) begin
    data_q <= pix_data;
  end

  // Line framing. Only stored lines count as lines of the window, which
  // closes after its 512th, so a dropped line shifts no line after it.
  assign line_begin        = valid_q & (sof_q | ~in_line);
  assign line_end          = valid_q & eol_q;
  assign window_now        = sof_q | window_open;
  assign line_number_now   = sof_q ? 9'd0 : line_number;
  assign column_now        = line_begin ? 10'd0 : column;
  assign start_pending_now = sof_q | start_pending;

  // A line is taken only if the ring really has a slot, besides the
  // registered pix_ready, so that lines of one or two pixels cannot overfill it.
  assign occupied  = allocate_pointer - read_pointer_pix;
  assign space_now = occupied < 3'd4;
  assign accept    = line_begin & window_now & ready_seen & space_now;
  assign drop      = line_begin & window_now & ~accept;
  assign keep_now  = line_begin ? accept : keep;
  assign store     = valid_q & keep_now & ~column_now[9];
  assign commit    = line_end & keep_now;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      window_open    <= 1'b0;
      in_line        <= 1'b0;
      keep           <= 1'b0;
      column         <= 10'd0;
      start_pending  <= 1'b0;
    end else if (valid_q) begin
      if (sof_q) begin
        window_open <= 1'b1;
      end else if (commit && line_number_now == 9'd511) begin
        window_open <= 1'b0;
      end
      if (line_end) begin
        in_line <= 1'b0;
        keep    <= 1'b0;
        column  <= 10'd0;
      end else begin
        in_line <= 1'b1;
        keep    <= keep_now;
        column  <= column_now[9] ? column_now : column_now + 10'd1;
      end
      if (commit) begin
        start_pending <= 1'b0;
      end else if (sof_q) begin
        start_pending <= 1'b1;
      end
    end
  end

  // The line number moves only at a start of frame or an end of line.
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk_pix),
    .enable      (valid_q & (sof_q | eol_q)),
    .test_enable (clock_gate_test),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      line_number <= 9'd0;
    end else begin
      line_number <= line_number_now + {8'd0, commit};
    end
  end

  // window start marks, read by the core side once the write pointer covers the slot
  always_ff @(posedge clk_pix) begin
    if (accept) begin
      slot_start[allocate_pointer[1:0]] <= start_pending_now;
    end
  end

  // The write pointer follows the last write by two cycles, so the macro has
  // stored the line before the core side can see it.
  assign allocate_pointer_next = commit ? allocate_pointer + 3'd1 : allocate_pointer;
  assign keep_next             = valid_q ? (keep_now & ~line_end) : keep;
  assign occupied_next         = allocate_pointer_next - read_pointer_pix + {2'b00, keep_next};

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      allocate_pointer <= 3'd0;
      commit_first     <= 1'b0;
      commit_second    <= 1'b0;
      pix_ready        <= 1'b0;
    end else begin
      allocate_pointer <= allocate_pointer_next;
      commit_first     <= commit;
      commit_second    <= commit_first;
      pix_ready        <= occupied_next < 3'd4;
    end
  end

  // The registers that cross to the core are cleared by a pixel reset only
  // two clk_pix edges after it asserts, through pointer_clear, so that the
  // core side's own clear (ring_clear) is in force before their reset values
  // can reach it. The core reset still clears them at once.
  logic pointer_run_n;
  logic pointer_clear;

  synchronizer u_pointer_clear_sync (
    .clk   (clk_pix),
    .rst_n (rst_pointer_n),
    .d     (rst_pix_n),
    .q     (pointer_run_n)
  );

  assign pointer_clear = ~pointer_run_n;

  always_ff @(posedge clk_pix or negedge rst_pointer_n) begin
    if (!rst_pointer_n) begin
      write_pointer      <= 3'd0;
      write_pointer_gray <= 3'd0;
      overrun_toggle     <= 1'b0;
    end else if (pointer_clear) begin
      write_pointer      <= 3'd0;
      write_pointer_gray <= 3'd0;
      overrun_toggle     <= 1'b0;
    end else begin
      if (commit_second) begin
        write_pointer      <= write_pointer + 3'd1;
        write_pointer_gray <= (write_pointer + 3'd1) ^ ((write_pointer + 3'd1) >> 1);
      end
      if (drop) begin
        overrun_toggle <= ~overrun_toggle;
      end
    end
  end

  synchronizer #(.WIDTH(3)) u_read_pointer_sync (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_pix)
  );

  assign read_pointer_pix[2] = read_pointer_gray_pix[2];
  assign read_pointer_pix[1] = read_pointer_gray_pix[2] ^ read_pointer_gray_pix[1];
  assign read_pointer_pix[0] = read_pointer_gray_pix[2] ^ read_pointer_gray_pix[1] ^ read_pointer_gray_pix[0];

  // --------------------------------------------------------------------------
  // Line memory
  // --------------------------------------------------------------------------

  logic [3:0]       bank_slot;
  logic [3:0]       bank_write;
  logic [8:0]       write_address;
  logic [3:0]       bank_read;
  logic [3:0][8:0]  read_address;
  logic [3:0][31:0] read_word;
  logic [3:0][31:0] bist_word;
  logic             following_half;
  logic             even_half;
  logic             odd_half;
  logic [7:0]       read_word_next;

  assign write_address = {allocate_pointer[1], column_now[8:1]};

  // bank_slot covers bank_write without the deep keep decision, for the gates
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_slot[bank]  = valid_q & (allocate_pointer[0] == bank[1]) & (column_now[0] == bank[0]);
      bank_write[bank] = bank_slot[bank] & store;
    end
  end

  // each row parity holds one of the two oldest lines
  assign following_half = read_pointer[1] ^ read_pointer[0];
  assign even_half      = read_pointer[0] ? following_half : read_pointer[1];
  assign odd_half       = read_pointer[0] ? read_pointer[1] : following_half;
  assign read_word_next = pixel_read_x[8:1] + {7'd0, pixel_read_x[0]};

  assign read_address[0] = {even_half, read_word_next};
  assign read_address[1] = {even_half, pixel_read_x[8:1]};
  assign read_address[2] = {odd_half, read_word_next};
  assign read_address[3] = {odd_half, pixel_read_x[8:1]};
  assign bank_read       = {4{pixel_read & ~bist_enable}};

  // one port B read, its delayed copy and one BIST enable register for the
  // four macros
  logic bank_read_q;
  logic bank_read_done;
  logic bist_enable_q;

  always_ff @(posedge clk_core) begin
    bank_read_q    <= pixel_read & ~bist_enable;
    bank_read_done <= bank_read_q;
    bist_enable_q  <= bist_enable;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2p_512x32 u_bank (
      .clock_gate_test (clock_gate_test),
      .clk_a           (clk_pix),
      .clock_enable_a  (bank_slot[bank]),
      .write_a         (bank_write[bank]),
      .address_a       (write_address),
      .write_data_a    (data_q),
      .clk_b           (clk_core),
      .read_b          (bank_read[bank]),
      .read_b_q        (bank_read_q),
      .read_b_done     (bank_read_done),
      .address_b       (read_address[bank]),
      .read_data_b     (read_word[bank]),
      .bist_enable     (bist_enable),
      .bist_enable_q   (bist_enable_q),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_value      (bist_value),
      .bist_read_data  (bist_word[bank])
    );
  end

  // pixel order of the returned words
  logic [2:0] read_odd_x;

  always_ff @(posedge clk_core) begin
    read_odd_x <= {read_odd_x[1:0], pixel_read_x[0]};
  end

  assign even_row_pixels[0] = read_odd_x[2] ? read_word[1][29:0] : read_word[0][29:0];
  assign even_row_pixels[1] = read_odd_x[2] ? read_word[0][29:0] : read_word[1][29:0];
  assign odd_row_pixels[0]  = read_odd_x[2] ? read_word[3][29:0] : read_word[2][29:0];
  assign odd_row_pixels[1]  = read_odd_x[2] ? read_word[2][29:0] : read_word[3][29:0];

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic [2:0] write_pointer_gray_core;
  logic [2:0] write_pointer_core;
  logic [2:0] read_pointer_next;
  logic [2:0] filled_next;
  logic [1:0] head_slot_next;
  logic [1:0] next_slot_next;
  logic       overrun_toggle_core;
  logic       overrun_toggle_seen;

  // A pixel reset clears the core side through ring_clear, on clk_core edges
  // only.
  synchronizer #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_core)
  );

  assign write_pointer_core[2] = write_pointer_gray_core[2];
  assign write_pointer_core[1] = write_pointer_gray_core[2] ^ write_pointer_gray_core[1];
  assign write_pointer_core[0] = write_pointer_gray_core[2] ^ write_pointer_gray_core[1] ^ write_pointer_gray_core[0];

  // The start marks are pixel-domain flops, read here only for slots that the
  // synchronized write pointer has already passed, so they are stable.
  assign read_pointer_next = read_pointer + {2'b00, line_free & head_valid};
  assign filled_next       = write_pointer_core - read_pointer_next;
  assign head_slot_next    = read_pointer_next[1:0];
  assign next_slot_next    = read_pointer_next[1:0] + 2'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_slot         <= 2'd0;
      read_pointer_gray <= 3'd0;
      head_valid        <= 1'b0;
      next_valid        <= 1'b0;
      head_start        <= 1'b0;
      next_start        <= 1'b0;
    end else if (ring_clear) begin
      read_slot         <= 2'd0;
      read_pointer_gray <= 3'd0;
      head_valid        <= 1'b0;
      next_valid        <= 1'b0;
      head_start        <= 1'b0;
      next_start        <= 1'b0;
    end else begin
      read_slot         <= read_pointer_next[1:0];
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      head_valid        <= filled_next != 3'd0;
      next_valid        <= filled_next[2] | filled_next[1];
      head_start        <= slot_start[head_slot_next];
      next_start        <= slot_start[next_slot_next];
    end
  end

  // The top bit of the gray pointer is that of the binary one, so only the
  // slot bits have a register of their own.
  assign read_pointer = {read_pointer_gray[2], read_slot};
  assign head_parity  = read_slot[0];

  // overrun toggle to pulse
  synchronizer #(.WIDTH(1)) u_overrun_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (overrun_toggle),
    .q     (overrun_toggle_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun_toggle_seen <= 1'b0;
      overrun             <= 1'b0;
    end else if (ring_clear) begin
      overrun_toggle_seen <= 1'b0;
      overrun             <= 1'b0;
    end else begin
      overrun_toggle_seen <= overrun_toggle_core;
      overrun             <= overrun_toggle_core ^ overrun_toggle_seen;
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic [2:0] bist_read_delay;
  logic [2:0] bist_value_delay;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_read_delay  <= 3'd0;
      bist_value_delay <= 3'd0;
      bist_fail        <= 4'd0;
    end else begin
      bist_read_delay  <= {bist_read_delay[1:0], bist_enable & bist_read};
      bist_value_delay <= {bist_value_delay[1:0], bist_value};
      for (int bank = 0; bank < 4; bank++) begin
        if (bist_clear) begin
          bist_fail[bank] <= 1'b0;
        end else if (bist_read_delay[2] && bist_word[bank] != {32{bist_value_delay[2]}}) begin
          bist_fail[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
