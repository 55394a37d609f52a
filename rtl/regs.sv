// ============================================================================
// regs.sv
// Register map, status flags and calibration forwarding
// ============================================================================

module regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,

  // register commands from the port
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [13:0] command_address,
  input  logic [31:0] command_write_data,
  output logic        command_ready,
  output logic        response_valid,
  output logic [31:0] response_read_data,

  // control and lens terms
  output logic        run,
  output logic        cache_off,
  output logic [15:0] lens_cu,
  output logic [15:0] lens_cv,
  output logic [23:0] lens_k0,
  output logic [23:0] lens_k1,
  output logic [23:0] lens_k2,
  output logic [29:0] border_color,

  // calibration access
  output logic        cal_reg_request,
  output logic        cal_reg_write,
  output logic [11:0] cal_reg_index,
  output logic [31:0] cal_reg_write_data,
  input  logic        cal_reg_done,
  input  logic [31:0] cal_reg_read_data,

  // status sources
  input  logic        overrun,
  input  logic        span_error,
  input  logic        frame_error,
  input  logic        step_error,
  input  logic        window_busy,
  input  logic        frame_busy,
  input  logic        frame_done,

  // memory self-test
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [15:0] macro_pass,
  input  logic [15:0] macro_fail
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [3:0]  ADDRESS_ID          = 4'h0;
  localparam logic [3:0]  ADDRESS_CONTROL     = 4'h1;
  localparam logic [3:0]  ADDRESS_STATUS      = 4'h2;
  localparam logic [3:0]  ADDRESS_BIST_RESULT = 4'h3;
  localparam logic [3:0]  ADDRESS_FRAME_COUNT = 4'h4;
  localparam logic [3:0]  ADDRESS_LENS_CU     = 4'h8;
  localparam logic [3:0]  ADDRESS_LENS_CV     = 4'h9;
  localparam logic [3:0]  ADDRESS_LENS_K0     = 4'hA;
  localparam logic [3:0]  ADDRESS_LENS_K1     = 4'hB;
  localparam logic [3:0]  ADDRESS_LENS_K2     = 4'hC;
  localparam logic [3:0]  ADDRESS_BORDER      = 4'hD;

  localparam logic [31:0] IDENTIFIER          = 32'h4457_0004;

  // reference lens map
  localparam logic [15:0] RESET_CU            = 16'h7F80;
  localparam logic [15:0] RESET_CV            = 16'h7F80;
  localparam logic [23:0] RESET_K0            = 24'h18_0000;
  localparam logic [23:0] RESET_K1            = 24'hFD_1EB8;
  localparam logic [23:0] RESET_K2            = 24'h00_3D71;

  logic       calibration_access;
  logic       register_access;
  logic       register_write;
  logic [3:0] register_index;
  logic       bist_allowed;

  assign calibration_access = command_address[13:12] == 2'b01;
  assign register_access    = command_address[13:4] == 10'd0;
  assign register_index     = command_address[3:0];
  assign register_write     = command_valid & command_write & register_access;

  // ==========================================================================
  // Control and lens registers
  // ==========================================================================

  // BIST starts only with run clear before and after the write
  assign bist_allowed = ~run & ~command_write_data[0] & ~frame_busy & ~window_busy & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= register_write && register_index == ADDRESS_CONTROL && command_write_data[1] && bist_allowed;
    end
  end

  // The full address decode is too deep for a gate enable, so the gate opens
  // on any write command and the decode stays in each load condition. It
  // also opens in reset: the lens terms reset to nonzero values, and a
  // simulation that starts with the reset already low sees no falling edge.
  logic config_enable;
  logic config_clk;

  assign config_enable = (command_valid & command_write) | ~rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      cache_off    <= 1'b0;
      lens_cu      <= RESET_CU;
      lens_cv      <= RESET_CV;
      lens_k0      <= RESET_K0;
      lens_k1      <= RESET_K1;
      lens_k2      <= RESET_K2;
      border_color <= 30'd0;
    end else begin
      if (register_write && register_index == ADDRESS_CONTROL) begin
        run       <= command_write_data[0];
        cache_off <= command_write_data[2];
      end
      if (register_write && register_index == ADDRESS_LENS_CU) begin
        lens_cu <= command_write_data[15:0];
      end
      if (register_write && register_index == ADDRESS_LENS_CV) begin
        lens_cv <= command_write_data[15:0];
      end
      if (register_write && register_index == ADDRESS_LENS_K0) begin
        lens_k0 <= command_write_data[23:0];
      end
      if (register_write && register_index == ADDRESS_LENS_K1) begin
        lens_k1 <= command_write_data[23:0];
      end
      if (register_write && register_index == ADDRESS_LENS_K2) begin
        lens_k2 <= command_write_data[23:0];
      end
      if (register_write && register_index == ADDRESS_BORDER) begin
        border_color <= command_write_data[29:0];
      end
    end
  end

  // ==========================================================================
  // Status flags and frame count
  // ==========================================================================

  logic [3:0]  sticky;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic [31:0] frame_count;
  logic        bist_ignored;
  logic        bist_ignored_set;
  logic        bist_ignored_clear;

  assign sticky_set   = {step_error, frame_error, span_error, overrun};
  assign sticky_clear = (register_write && register_index == ADDRESS_STATUS) ? command_write_data[3:0] : 4'd0;

  // a bist_start write that BIST does not take
  assign bist_ignored_set   = register_write && register_index == ADDRESS_CONTROL && command_write_data[1] && !bist_allowed;
  assign bist_ignored_clear = register_write && register_index == ADDRESS_STATUS && command_write_data[4];

  // a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky       <= 4'd0;
      bist_ignored <= 1'b0;
    end else begin
      sticky       <= (sticky & ~sticky_clear) | sticky_set;
      bist_ignored <= (bist_ignored & ~bist_ignored_clear) | bist_ignored_set;
    end
  end

  // frame counter
  logic frame_count_clk;

  clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (clock_gate_test),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // ==========================================================================
  // Calibration forwarding
  // ==========================================================================

  // index, flag and data come straight from the port's command register,
  // which holds them while command_ready is low
  assign cal_reg_write      = command_write;
  assign cal_reg_index      = command_address[11:0];
  assign cal_reg_write_data = command_write_data;
  assign command_ready      = ~cal_reg_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_reg_request <= 1'b0;
    end else begin
      if (cal_reg_done) begin
        cal_reg_request <= 1'b0;
      end else if (command_valid && calibration_access) begin
        cal_reg_request <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] register_read_data;

  always_comb begin
    register_read_data = 32'd0;
    if (register_access) begin
      case (register_index)
        ADDRESS_ID:          register_read_data = IDENTIFIER;
        ADDRESS_CONTROL:     register_read_data = {29'd0, cache_off, 1'b0, run};
        ADDRESS_STATUS:      register_read_data = {20'd0, window_busy, frame_busy, bist_busy, bist_done, 3'd0, bist_ignored, sticky};
        ADDRESS_BIST_RESULT: register_read_data = {macro_fail, macro_pass};
        ADDRESS_FRAME_COUNT: register_read_data = frame_count;
        ADDRESS_LENS_CU:     register_read_data = {16'd0, lens_cu};
        ADDRESS_LENS_CV:     register_read_data = {16'd0, lens_cv};
        ADDRESS_LENS_K0:     register_read_data = {8'd0, lens_k0};
        ADDRESS_LENS_K1:     register_read_data = {8'd0, lens_k1};
        ADDRESS_LENS_K2:     register_read_data = {8'd0, lens_k2};
        ADDRESS_BORDER:      register_read_data = {2'd0, border_color};
        default:             register_read_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (command_valid && !calibration_access) || (cal_reg_request && cal_reg_done);
    end
  end

  // response data, calibration reads first
  logic calibration_response;
  logic response_load;
  logic response_clk;

  assign calibration_response = cal_reg_request & cal_reg_done;
  assign response_load        = command_valid | calibration_response;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (clock_gate_test),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_read_data <= calibration_response ? cal_reg_read_data : register_read_data;
  end

endmodule
