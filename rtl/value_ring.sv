// ============================================================================
// value_ring.sv
// Core value ring of 24 lattice rows
// ============================================================================

module value_ring (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clock_gate_test,

  // locator
  input  logic [3:0]            val_read_valid,
  input  logic [3:0][5:0]       val_read_row,
  input  logic [3:0][5:0]       val_read_column,
  output logic [3:0][31:0]      val_read_data,

  // sampler, one write credit for each queue entry
  input  logic                  value_write,
  input  logic [5:0]            value_write_row,
  input  logic [5:0]            value_write_column,
  input  logic [29:0]           value_write_data,
  output logic                  value_write_done,

  input  logic [6:0]            window_rows_complete,
  input  logic [6:0]            window_rows_valid,
  output logic [6:0]            rows_complete,
  output logic [6:0]            rows_valid,

  // BIST
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [8:0]            bist_address,
  input  logic                  bist_value,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Row counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_complete <= 7'd0;
      rows_valid    <= 7'd0;
    end else begin
      rows_complete <= window_rows_complete;
      rows_valid    <= window_rows_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0][5:0]   queue_row;
  logic [QUEUE_DEPTH-1:0][5:0]   queue_column;
  logic [QUEUE_DEPTH-1:0][29:0]  queue_data;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic [1:0]                    head_bank;
  logic                          queue_pop;

  assign head_bank = {queue_row[queue_head][0], queue_column[queue_head][0]};
  assign queue_pop = queue_valid[queue_head] & ~val_read_valid[head_bank] & ~bist_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid      <= '0;
      queue_head       <= 2'd0;
      queue_tail       <= 2'd0;
      value_write_done <= 1'b0;
    end else begin
      if (value_write) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 2'd1;
      end
      value_write_done <= queue_pop;
    end
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (value_write),
    .test_enable (clock_gate_test),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_row[queue_tail]    <= value_write_row;
    queue_column[queue_tail] <= value_write_column;
    queue_data[queue_tail]   <= value_write_data;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [3:0]       head_wants;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][31:0] bank_word;
  logic [3:0]       row_present;
  logic [3:0][2:0]  row_present_delay;

  // core (r, c): bank 2 (r mod 2) + (c mod 2), word 32 ((r mod 24) >> 1) + (c >> 1)
  // (r mod 24) >> 1 equals (r >> 1) mod 12
  function automatic logic [8:0] word_address(input logic [4:0] row_pair, input logic [4:0] column_pair);
    logic [3:0] ring_pair;
    if (row_pair >= 5'd24) begin
      ring_pair = 4'(row_pair - 5'd24);
    end else if (row_pair >= 5'd12) begin
      ring_pair = 4'(row_pair - 5'd12);
    end else begin
      ring_pair = row_pair[3:0];
    end
    return {ring_pair, column_pair};
  endfunction

  // Bank enables and writes open the pin register gates, so they are built
  // from the head entry's bank directly rather than through queue_pop.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_wants[bank]  = queue_valid[queue_head] & (head_bank == bank[1:0]);
      bank_write[bank]  = head_wants[bank] & ~val_read_valid[bank] & ~bist_enable;
      bank_enable[bank] = val_read_valid[bank] | head_wants[bank];
      if (val_read_valid[bank]) begin
        bank_address[bank] = word_address(val_read_row[bank][5:1], val_read_column[bank][5:1]);
      end else begin
        bank_address[bank] = word_address(queue_row[queue_head][5:1], queue_column[queue_head][5:1]);
      end
      row_present[bank] = {1'b0, val_read_row[bank]} < rows_valid;
    end
  end

  // one register of the BIST enable for the four macros
  logic bist_enable_q;

  always_ff @(posedge clk) begin
    bist_enable_q <= bist_enable;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1p_512x32 u_bank (
      .clk             (clk),
      .clock_gate_test (clock_gate_test),
      .enable          (bank_enable[bank] & ~bist_enable),
      .write           (bank_write[bank]),
      .read            (~bank_write[bank]),
      .address         (bank_address[bank]),
      .write_data      (queue_data[queue_head]),
      .read_data       (bank_word[bank]),
      .bist_enable     (bist_enable),
      .bist_enable_q   (bist_enable_q),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_value      (bist_value)
    );
  end

  // rows at or beyond rows_valid read as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_present_delay <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        row_present_delay[bank] <= {row_present_delay[bank][1:0], row_present[bank]};
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      val_read_data[bank] = row_present_delay[bank][2] ? bank_word[bank] : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic [2:0] bist_read_delay;
  logic [2:0] bist_value_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_delay  <= 3'd0;
      bist_value_delay <= 3'd0;
      bist_fail        <= 4'd0;
    end else begin
      bist_read_delay  <= {bist_read_delay[1:0], bist_enable & bist_read};
      bist_value_delay <= {bist_value_delay[1:0], bist_value};
      for (int bank = 0; bank < 4; bank++) begin
        if (bist_clear) begin
          bist_fail[bank] <= 1'b0;
        end else if (bist_read_delay[2] && bank_word[bank] != {32{bist_value_delay[2]}}) begin
          bist_fail[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
