// ============================================================================
// mbist.sv
// March C- engine for the four macro groups
// ============================================================================

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        start,

  // shared operation bus, one enable per group
  output logic [3:0]  bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_address,
  output logic        bist_value,
  output logic        bist_clear,
  input  logic [15:0] bist_fail,

  // results
  output logic        bist_busy,
  output logic        bist_done,
  output logic [15:0] macro_pass,
  output logic [15:0] macro_fail,
  output logic        invalidate_tiles
);

  // groups: sensor ring, calibration, core values, tiles
  localparam int GROUP_TILES = 3;

  // a read's result reaches the unit's fail flag within this many cycles
  localparam int DRAIN_CYCLES = 15;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] group;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic [3:0] drain_count;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0; a two-operation element reads in phase 0 and writes in phase 1
  logic       two_operations;
  logic       descending;
  logic       next_descending;
  logic       operation_read;
  logic       operation_write;
  logic       operation_value;
  logic       element_end;
  logic       address_end;
  logic       march_end;
  logic [8:0] last_address;
  logic [8:0] next_address;
  logic [3:0] group_select;
  logic [15:0] group_macros;

  // decoded group, so that no register is written at a variable index
  assign group_select = 4'b0001 << group;
  assign group_macros = {{4{group_select[3]}}, {4{group_select[2]}}, {4{group_select[1]}}, {4{group_select[0]}}};

  assign two_operations  = element != 3'd0 && element != 3'd5;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign operation_read  = element != 3'd0 && !phase;
  assign operation_write = element != 3'd5 && (phase || element == 3'd0);
  assign operation_value = phase ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign last_address    = (group == GROUP_TILES[1:0]) ? 9'd255 : 9'd511;
  assign address_end     = descending ? (address == 9'd0) : (address == last_address);
  assign element_end     = address_end && (phase || !two_operations);
  assign march_end       = element_end && element == 3'd5;

  // An element that keeps the direction of the one before starts by
  // wrapping round; one that turns starts at the address where the last ended.
  always_comb begin
    if (element_end && descending != next_descending) begin
      next_address = address;
    end else if (descending) begin
      next_address = (address == 9'd0) ? last_address : address - 9'd1;
    end else begin
      next_address = (address == last_address) ? 9'd0 : address + 9'd1;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // The start pulse is the only way out of IDLE, and the edge after FINISH
  // clears invalidate_tiles with busy already low, so both open the gate.
  // The operation register only follows state changes made under busy.
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = start | bist_busy | invalidate_tiles;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      group            <= 2'd0;
      element          <= 3'd0;
      phase            <= 1'b0;
      address          <= 9'd0;
      drain_count      <= 4'd0;
      bist_busy        <= 1'b0;
      bist_done        <= 1'b0;
      macro_pass       <= 16'd0;
      macro_fail       <= 16'd0;
      invalidate_tiles <= 1'b0;
      bist_enable      <= 4'd0;
      bist_clear       <= 1'b0;
    end else begin
      invalidate_tiles <= 1'b0;
      bist_clear       <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= CLEAR;
            group      <= 2'd0;
            bist_busy  <= 1'b1;
            bist_done  <= 1'b0;
            macro_pass <= 16'd0;
            macro_fail <= 16'd0;
          end
        end
        CLEAR: begin
          state              <= MARCH;
          element            <= 3'd0;
          phase              <= 1'b0;
          address            <= 9'd0;
          bist_clear         <= 1'b1;
          bist_enable        <= group_select;
        end
        MARCH: begin
          if (march_end) begin
            state       <= DRAIN;
            drain_count <= 4'(DRAIN_CYCLES);
          end
          if (!two_operations || phase) begin
            address <= next_address;
          end
          if (two_operations) begin
            phase <= !phase;
          end
          if (element_end) begin
            element <= element + 3'd1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            macro_fail               <= macro_fail | (bist_fail & group_macros);
            macro_pass               <= macro_pass | (~bist_fail & group_macros);
            bist_enable              <= 4'd0;
            group                    <= group + 2'd1;
            state                    <= (group == GROUP_TILES[1:0]) ? FINISH : CLEAR;
          end
        end
        FINISH: begin
          state            <= IDLE;
          bist_busy        <= 1'b0;
          bist_done        <= 1'b1;
          invalidate_tiles <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation register
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_address <= 9'd0;
      bist_value   <= 1'b0;
    end else begin
      bist_write   <= state == MARCH && operation_write;
      bist_read    <= state == MARCH && operation_read;
      bist_address <= address;
      bist_value   <= operation_value;
    end
  end

endmodule
