// ============================================================================
// sram_1p_512x32.sv
// Single-port 512 x 32 SRAM with registered pins
// ============================================================================

module sram_1p_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_value
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] write_mask_q;
  logic        bist_enable_q;
  logic        bist_access_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [8:0]  bist_address_q;
  logic        bist_value_q;
  logic [31:0] macro_data;

  // macro input register, no reset
  always_ff @(posedge clk) begin
    enable_q       <= enable;
    write_q        <= write;
    read_q         <= read;
    address_q      <= address;
    write_data_q   <= write_data;
    write_mask_q   <= write_mask;
    bist_enable_q  <= bist_enable;
    bist_access_q  <= bist_write | bist_read;
    bist_write_q   <= bist_write;
    bist_read_q    <= bist_read;
    bist_address_q <= bist_address;
    bist_value_q   <= bist_value;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_access_q),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (bist_read_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  ({32{bist_value_q}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read data register
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
