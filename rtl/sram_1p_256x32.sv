// ============================================================================
// sram_1p_256x32.sv
// Single-port 256 x 32 SRAM with registered pins
// ============================================================================

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        clock_gate_test,
  input  logic        enable_q,
  input  logic        read_q,
  input  logic [7:0]  address_q,
  input  logic        write,
  input  logic [29:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_enable_q,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_value
);

  logic [29:0] write_data_q;
  logic        bist_access_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [7:0]  bist_address_q;
  logic        bist_value_q;
  logic [31:0] macro_data;
  logic        macro_read;
  logic        read_done;

  // --------------------------------------------------------------------------
  // Pin registers, no reset
  // --------------------------------------------------------------------------

  // The macro samples its data pins only with the enables that are
  // registered beside them, so they load only with those. The enable, read,
  // address and BIST enable pins arrive registered from the tile cache, whose
  // four banks share most of them.
  logic write_clk;
  logic bist_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (clock_gate_test),
    .gated_clk   (write_clk)
  );

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (bist_clk)
  );

  // Every write stores a 30-bit color, so the two top data bits go to the
  // macro low and its bit mask is tied high, with no register.
  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // BIST access
  always_ff @(posedge bist_clk) begin
    bist_access_q  <= bist_write | bist_read;
    bist_write_q   <= bist_write;
    bist_read_q    <= bist_read;
    bist_address_q <= bist_address;
    bist_value_q   <= bist_value;
  end

  // Every functional access either reads or writes, so the write pin is
  // the complement of the registered read.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (~read_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       ({2'b00, write_data_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_access_q),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (bist_read_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  ({32{bist_value_q}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // The macro's output changes only at an edge that reads, functional or
  // BIST, so the register loads only after such an edge.
  logic data_clk;

  assign macro_read = bist_enable_q ? bist_read_q : enable_q & read_q;

  always_ff @(posedge clk) begin
    read_done <= macro_read;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (clock_gate_test),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
