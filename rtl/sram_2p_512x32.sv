// ============================================================================
// sram_2p_512x32.sv
// Two-port 512 x 32 SRAM with registered pins
// ============================================================================

module sram_2p_512x32 (
  input  logic        clock_gate_test,
  input  logic        clk_a,
  input  logic        clock_enable_a,
  input  logic        write_a,
  input  logic [8:0]  address_a,
  input  logic [29:0] write_data_a,
  input  logic        clk_b,
  input  logic        read_b,
  input  logic        read_b_q,
  input  logic        read_b_done,
  input  logic [8:0]  address_b,
  output logic [31:0] read_data_b,
  input  logic        bist_enable,
  input  logic        bist_enable_q,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_value,
  output logic [31:0] bist_read_data
);

  logic        write_a_q;
  logic [8:0]  address_a_q;
  logic [29:0] write_data_a_q;
  logic [8:0]  address_b_q;
  logic        bist_access_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [8:0]  bist_address_q;
  logic        bist_value_q;
  logic [31:0] macro_data_a;
  logic [31:0] macro_data_b;
  logic        bist_read_done;

  // --------------------------------------------------------------------------
  // Pin registers, no reset
  // --------------------------------------------------------------------------

  // Port A takes its address and data under clock_enable_a, which must
  // cover every write_a, because the macro samples them only with a write.
  // A write stores a 30-bit pixel, so the two top data bits go to the
  // macro low, with no register.
  logic write_a_clk;

  clock_gate u_write_a_gate (
    .clk         (clk_a),
    .enable      (clock_enable_a),
    .test_enable (clock_gate_test),
    .gated_clk   (write_a_clk)
  );

  always_ff @(posedge clk_a) begin
    write_a_q <= write_a;
  end

  always_ff @(posedge write_a_clk) begin
    address_a_q    <= address_a;
    write_data_a_q <= write_data_a;
  end

  // Port B takes its address only with a read and the BIST pins only while
  // this bank is under test, the only times the macro samples them. The
  // read, its delayed copy and the BIST enable arrive registered from the
  // sensor ring, which shares them among its banks.
  logic read_b_clk;
  logic bist_clk;

  clock_gate u_read_b_gate (
    .clk         (clk_b),
    .enable      (read_b),
    .test_enable (clock_gate_test),
    .gated_clk   (read_b_clk)
  );

  clock_gate u_bist_gate (
    .clk         (clk_b),
    .enable      (bist_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (bist_clk)
  );

  // port B address
  always_ff @(posedge read_b_clk) begin
    address_b_q <= address_b;
  end

  // BIST access
  always_ff @(posedge bist_clk) begin
    bist_access_q  <= bist_write | bist_read;
    bist_write_q   <= bist_write;
    bist_read_q    <= bist_read;
    bist_address_q <= bist_address;
    bist_value_q   <= bist_value;
  end

  // BIST runs through port A on clk_b
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (write_a_q),
    .A_WEN       (write_a_q),
    .A_REN       (1'b0),
    .A_ADDR      (address_a_q),
    .A_DIN       ({2'b00, write_data_a_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_b),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_access_q),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (bist_read_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  ({32{bist_value_q}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_b),
    .B_MEN       (read_b_q),
    .B_WEN       (1'b0),
    .B_REN       (read_b_q),
    .B_ADDR      (address_b_q),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data_b),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({9{1'b0}}),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  // Port B's output changes only at a read, and port A's only at a BIST read
  // since its functional port never reads, so each register loads only after
  // such an edge.
  logic data_b_clk;
  logic bist_data_clk;

  always_ff @(posedge clk_b) begin
    bist_read_done <= bist_enable_q & bist_read_q;
  end

  clock_gate u_data_b_gate (
    .clk         (clk_b),
    .enable      (read_b_done),
    .test_enable (clock_gate_test),
    .gated_clk   (data_b_clk)
  );

  clock_gate u_bist_data_gate (
    .clk         (clk_b),
    .enable      (bist_read_done),
    .test_enable (clock_gate_test),
    .gated_clk   (bist_data_clk)
  );

  always_ff @(posedge data_b_clk) begin
    read_data_b <= macro_data_b;
  end

  always_ff @(posedge bist_data_clk) begin
    bist_read_data <= macro_data_a;
  end

endmodule
