// ============================================================================
// reg_port.sv
// Four-phase register port and its crossing into clk_core
// ============================================================================

module reg_port (
  // register clock side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_bus_n,
  input  logic        clock_gate_test,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core clock side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        command_clear,
  output logic        command_valid,
  output logic        command_write,
  output logic [13:0] command_address,
  output logic [31:0] command_write_data,
  input  logic        command_ready,
  input  logic        response_valid,
  input  logic [31:0] response_read_data
);

  // ==========================================================================
  // Register clock side
  // ==========================================================================

  logic        request_in;
  logic        request_served;
  logic        write_in;
  logic [13:0] address_in;
  logic [31:0] write_data_in;
  logic        request_level;
  logic        acknowledge_level;
  logic        acknowledge_seen;
  logic [31:0] response_hold;

  // boundary input registers
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // A request whose reg_ack the master has sampled high is not taken again
  // after a core reset while reg_req stays high, since the bus may then hold
  // the next request's fields. The flag is set at the first rising edge of
  // clk_reg with reg_ack high, the edge at which the master can see it; a
  // core reset that drops reg_ack before that edge leaves the request to be
  // performed after the reset. Only the register reset clears the flag and
  // the copy of reg_req that ends it.
  logic request_held;

  always_ff @(posedge clk_reg or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      request_held   <= 1'b0;
      request_served <= 1'b0;
    end else begin
      request_held <= reg_req;
      if (!request_held) begin
        request_served <= 1'b0;
      end else if (reg_ack) begin
        request_served <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    write_in      <= reg_we;
    address_in    <= reg_addr;
    write_data_in <= reg_wdata;
  end

  // request level towards the core, acknowledge towards the master
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (request_level && acknowledge_seen) begin
        request_level <= 1'b0;
      end else if (request_in && !reg_ack && !acknowledge_seen && !request_served) begin
        request_level <= 1'b1;
      end
      if (request_level && acknowledge_seen) begin
        reg_ack <= 1'b1;
      end else if (!request_in) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // read data, held by the core while its acknowledge is high
  logic read_data_load;
  logic read_data_clk;

  assign read_data_load = request_level & acknowledge_seen;

  clock_gate u_read_data_gate (
    .clk         (clk_reg),
    .enable      (read_data_load),
    .test_enable (clock_gate_test),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    reg_rdata <= response_hold;
  end

  synchronizer u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  logic request_seen;
  logic waiting;
  logic command_issue;
  logic command_clk;
  logic response_load;
  logic response_clk;

  synchronizer u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign command_issue = request_seen & ~acknowledge_level & ~waiting & command_ready & ~command_clear;
  assign response_load = response_valid & waiting;

  // The address, write flag and data are stable from the rise of the
  // request level until the acknowledge returns, so they are taken here
  // without a synchronizer.
  clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (command_issue),
    .test_enable (clock_gate_test),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write      <= write_in;
    command_address    <= address_in;
    command_write_data <= write_data_in;
  end

  clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (response_load),
    .test_enable (clock_gate_test),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_hold <= response_read_data;
  end

  // The register reset clears these on clk_core edges only (command_clear is
  // its synchronized copy), so the register block never decodes a command
  // that changes between edges.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_valid     <= 1'b0;
      waiting           <= 1'b0;
      acknowledge_level <= 1'b0;
    end else if (command_clear) begin
      command_valid     <= 1'b0;
      waiting           <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      command_valid <= command_issue;
      if (command_issue) begin
        waiting <= 1'b1;
      end else if (response_valid) begin
        waiting <= 1'b0;
      end
      if (response_load) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

endmodule
