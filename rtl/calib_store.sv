// ============================================================================
// calib_store.sv
// Calibration banks with register, sampler and locator ports
// ============================================================================

module calib_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clock_gate_test,

  // register block
  input  logic                  cal_reg_request,
  input  logic                  cal_reg_write,
  input  logic [11:0]           cal_reg_index,
  input  logic [31:0]           cal_reg_write_data,
  output logic                  cal_reg_done,
  output logic [31:0]           cal_reg_read_data,

  // sampler: one word of each bank of a row, cores 4 g to 4 g + 3
  input  logic                  sample_request,
  input  logic [5:0]            sample_row,
  input  logic [3:0]            sample_group,
  output logic                  sample_grant,

  // locator
  output logic                  cal_block,
  input  logic [3:0]            cal_read_valid,
  input  logic [3:0][8:0]       cal_read_address,
  output logic [3:0][63:0]      cal_read_data,

  // BIST
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [8:0]            bist_address,
  input  logic                  bist_value,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Ownership of the banks is decided a cycle ahead and registered, so that
  // cal_block reaches the locator before the cycle that it forbids.
  logic        register_armed;
  logic        register_busy;
  logic        register_owner;
  logic        sampler_owner;
  logic        register_start;
  logic        sampler_start;
  logic        register_write;
  logic [31:0] register_data;
  logic [1:0]  register_bank;
  logic [8:0]  register_address;
  logic        register_high;
  logic [3:0]  register_stage;
  logic [5:0]  owned_row;
  logic [3:0]  owned_group;

  assign register_start = cal_reg_request & register_armed & ~register_busy;
  assign sampler_start  = sample_request & ~register_start & ~sampler_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_armed <= 1'b1;
      register_busy  <= 1'b0;
      sampler_owner  <= 1'b0;
      cal_block      <= 1'b0;
      register_stage <= 4'd0;
      cal_reg_done   <= 1'b0;
    end else begin
      if (register_start) begin
        register_armed <= 1'b0;
      end else if (!cal_reg_request) begin
        register_armed <= 1'b1;
      end
      if (register_start) begin
        register_busy <= 1'b1;
      end else if (register_stage[3]) begin
        register_busy <= 1'b0;
      end
      sampler_owner  <= sampler_start;
      cal_block      <= register_start | sampler_start;
      register_stage <= {register_stage[2:0], register_start};
      cal_reg_done   <= register_stage[3];
    end
  end

  assign sample_grant   = sampler_owner;
  assign register_owner = register_stage[0];

  // access registers, one gate for each owner
  logic register_clk;
  logic sampler_clk;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_start),
    .test_enable (clock_gate_test),
    .gated_clk   (register_clk)
  );

  clock_gate u_sampler_gate (
    .clk         (clk),
    .enable      (sampler_start),
    .test_enable (clock_gate_test),
    .gated_clk   (sampler_clk)
  );

  // entry (r, c): bank 2 (r mod 2) + (c mod 2 xor r bit 1), word 16 (r >> 1) + (c >> 2)
  always_ff @(posedge register_clk) begin
    register_write   <= cal_reg_write;
    register_data    <= cal_reg_write_data;
    register_bank    <= {cal_reg_index[6], cal_reg_index[0] ^ cal_reg_index[7]};
    register_address <= {cal_reg_index[11:7], cal_reg_index[5:2]};
    register_high    <= cal_reg_index[1];
  end

  always_ff @(posedge sampler_clk) begin
    owned_row   <= sample_row;
    owned_group <= sample_group;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [8:0]       sampler_address;

  assign sampler_address = {owned_row[5:1], owned_group};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (register_owner) begin
        bank_enable[bank]  = register_bank == bank[1:0];
        bank_write[bank]   = register_write;
        bank_address[bank] = register_address;
      end else if (sampler_owner) begin
        bank_enable[bank]  = owned_row[0] == bank[1];
        bank_write[bank]   = 1'b0;
        bank_address[bank] = sampler_address;
      end else begin
        bank_enable[bank]  = cal_read_valid[bank];
        bank_write[bank]   = 1'b0;
        bank_address[bank] = cal_read_address[bank];
      end
    end
  end

  // one register of the BIST enable for the four macros
  logic bist_enable_q;

  always_ff @(posedge clk) begin
    bist_enable_q <= bist_enable;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1p_512x64 u_bank (
      .clk             (clk),
      .clock_gate_test (clock_gate_test),
      .enable          (bank_enable[bank] & ~bist_enable),
      .write           (bank_write[bank]),
      .read            (~bank_write[bank]),
      .address         (bank_address[bank]),
      .write_data      (register_data),
      .write_high      (register_high),
      .read_data       (cal_read_data[bank]),
      .bist_enable     (bist_enable),
      .bist_enable_q   (bist_enable_q),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_value      (bist_value)
    );
  end

  // register read data, three cycles after the access
  logic [63:0] register_read_word;

  assign register_read_word = cal_read_data[register_bank];

  logic register_read_clk;

  clock_gate u_register_read_gate (
    .clk         (clk),
    .enable      (register_stage[3]),
    .test_enable (clock_gate_test),
    .gated_clk   (register_read_clk)
  );

  always_ff @(posedge register_read_clk) begin
    cal_reg_read_data <= register_high ? register_read_word[63:32] : register_read_word[31:0];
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
        end else if (bist_read_delay[2] && cal_read_data[bank] != {64{bist_value_delay[2]}}) begin
          bist_fail[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
