// ============================================================================
// warp_output.sv
// Output buffer, port registers and read credits
// ============================================================================

module warp_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,

  input  logic        issue,
  output logic        read_allow,

  input  logic        pixel_valid,
  input  logic        pixel_sof,
  input  logic        pixel_row_end,
  input  logic        pixel_last,
  input  logic [29:0] pixel_data,

  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [29:0] out_data,
  input  logic        out_ready,
  output logic        last_sent
);

  // Nine pixels can be on their way from the bank read to the port with
  // out_ready high, so nine credits keep one pixel a cycle. The buffer
  // takes all of them but the one held at the port.
  localparam int DEPTH   = 8;
  localparam int CREDITS = DEPTH + 1;

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic [DEPTH-1:0][32:0] entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             fill_level;
  logic                   buffer_empty;
  logic                   load;
  logic                   pop;
  logic                   out_last;

  assign buffer_empty = fill_level == 4'd0;
  assign load         = !out_valid | out_ready;
  assign pop          = load & !buffer_empty;

  // one clock gate an entry, which saves the load multiplexer of every bit
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [32:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pixel_valid & (write_pointer == 3'(k))),
      .test_enable (clock_gate_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {pixel_last, pixel_row_end, pixel_sof, pixel_data};
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill_level    <= '0;
    end else begin
      if (pixel_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill_level <= fill_level + {3'd0, pixel_valid} - {3'd0, pop};
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= !buffer_empty;
    end
  end

  // Pop depends on out_ready, which arrives too late for a gate latch, so
  // the gate opens whenever the buffer holds a pixel and pop stays the load.
  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (!buffer_empty),
    .test_enable (clock_gate_test),
    .gated_clk   (port_clk)
  );

  // markers reset, so that no control output is unknown after reset
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_eol  <= 1'b0;
      out_sof  <= 1'b0;
    end else if (pop) begin
      {out_last, out_eol, out_sof} <= entry[read_pointer][32:30];
    end
  end

  always_ff @(posedge port_clk) begin
    if (pop) begin
      out_data <= entry[read_pointer][29:0];
    end
  end

  assign last_sent = out_valid & out_ready & out_last;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [3:0] credits;
  logic       sent;

  assign sent       = out_valid & out_ready;
  assign read_allow = credits != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits - {3'd0, issue} + {3'd0, sent};
    end
  end

endmodule
