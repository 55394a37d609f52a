// ============================================================================
// locator_quads.sv
// Quad buffers of the walk pairs and beat output
// ============================================================================

module locator_quads (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clock_gate_test,
  input  logic                 waiting,
  input  logic                 start,
  input  logic [3:0]           slot,

  input  logic                 write_valid,
  input  logic [2:0]           write_walk,
  input  logic [1:0]           write_sample,
  input  logic [29:0]          write_value,

  output logic [3:0][2:0]      sent,
  output logic                 all_sent,

  output logic                 quad_valid,
  input  logic                 quad_ready,
  output logic                 quad_beat,
  output logic [3:0]           quad_slot,
  output logic [3:0]           quad_index,
  output logic [59:0]          quad_data
);

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  // Each pair of walks holds two quads, indexed by quad column parity. A quad
  // is complete when all four of its samples were written.
  // packed, so that synthesis maps no memory written on 32 clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][1:0][3:0][29:0] sample_store;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][1:0][3:0] written;
  logic [3:0]       complete;
  logic [1:0]       write_pair;
  logic             write_buffer;
  logic [1:0]       write_position;

  assign write_pair     = write_walk[2:1];
  assign write_buffer   = write_sample[1];
  assign write_position = {write_walk[0], write_sample[0]};

  // one gate a sample, opened by its write
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      for (genvar position = 0; position < 4; position++) begin : g_position
        logic sample_clk;

        clock_gate u_sample_gate (
          .clk         (clk),
          .enable      (write_valid && write_pair == 2'(pair) && write_buffer == 1'(buffer)
                        && write_position == 2'(position)),
          .test_enable (clock_gate_test),
          .gated_clk   (sample_clk)
        );

        always_ff @(posedge sample_clk) sample_store[pair][buffer][position] <= write_value;
      end
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_complete
    assign complete[pair] = !sent[pair][2] && written[pair][sent[pair][0]] == 4'b1111;
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  logic       second_pending;
  logic [1:0] current_pair;
  logic       load;
  logic       found;
  logic [1:0] chosen;

  assign load = !quad_valid || quad_ready;

  // The start of the walks is late in the cycle, so the gate of the buffer
  // state opens for the whole wait and the start keeps its own condition.
  logic written_clk;
  logic sent_clk;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (waiting || write_valid || (load && second_pending)),
    .test_enable (clock_gate_test),
    .gated_clk   (written_clk)
  );

  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (waiting || (load && second_pending)),
    .test_enable (clock_gate_test),
    .gated_clk   (sent_clk)
  );

  always_comb begin
    found  = 1'b0;
    chosen = 2'd0;
    for (int pair = 3; pair >= 0; pair--) begin
      if (complete[pair]) begin
        found  = 1'b1;
        chosen = 2'(pair);
      end
    end
  end

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (start) begin
        written <= '0;
      end else begin
        if (write_valid) begin
          written[write_pair][write_buffer][write_position] <= 1'b1;
        end
        if (load && second_pending) begin
          written[current_pair][sent[current_pair][0]] <= 4'b0000;
        end
      end
    end
  end

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      if (start) begin
        sent <= '0;
      end else if (load && second_pending) begin
        sent[current_pair] <= sent[current_pair] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid     <= 1'b0;
      second_pending <= 1'b0;
      current_pair   <= 2'd0;
    end else begin
      if (load) begin
        if (second_pending) begin
          quad_valid     <= 1'b1;
          second_pending <= 1'b0;
        end else if (found) begin
          quad_valid     <= 1'b1;
          second_pending <= 1'b1;
          current_pair   <= chosen;
        end else begin
          quad_valid <= 1'b0;
        end
      end
    end
  end

  logic [1:0] beat_pair;
  logic       beat_buffer;

  assign beat_pair   = second_pending ? current_pair : chosen;
  assign beat_buffer = sent[beat_pair][0];

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load && (second_pending || found)),
    .test_enable (clock_gate_test),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    quad_beat  <= second_pending;
    quad_slot  <= slot;
    quad_index <= {beat_pair, sent[beat_pair][1:0]};
    if (second_pending) begin
      quad_data <= {sample_store[beat_pair][beat_buffer][3], sample_store[beat_pair][beat_buffer][2]};
    end else begin
      quad_data <= {sample_store[beat_pair][beat_buffer][1], sample_store[beat_pair][beat_buffer][0]};
    end
  end

  assign all_sent = sent == {4{3'd4}} && !quad_valid;

endmodule
