// ============================================================================
// calib_store_tb.sv
// Calibration store testbench: entries, mapping and priority
// ============================================================================

`timescale 1ns/1ps

module calib_store_tb;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        cal_reg_request    = 1'b0;
  logic        cal_reg_write      = 1'b0;
  logic [11:0] cal_reg_index      = '0;
  logic [31:0] cal_reg_write_data = '0;
  logic        cal_reg_done;
  logic [31:0] cal_reg_read_data;
  logic        sample_request     = 1'b0;
  logic [5:0]  sample_row         = '0;
  logic [3:0]  sample_group       = '0;
  logic        sample_grant;
  logic        cal_block;
  logic [3:0]  cal_read_valid     = '0;
  logic [3:0][8:0]  cal_read_address = '0;
  logic [3:0][63:0] cal_read_data;
  logic [3:0]  bist_fail;

  calib_store u_dut (
    .clock_gate_test    (1'b0),
    .clk                (clk),
    .rst_n              (rst_n),
    .cal_reg_request    (cal_reg_request),
    .cal_reg_write      (cal_reg_write),
    .cal_reg_index      (cal_reg_index),
    .cal_reg_write_data (cal_reg_write_data),
    .cal_reg_done       (cal_reg_done),
    .cal_reg_read_data  (cal_reg_read_data),
    .sample_request     (sample_request),
    .sample_row         (sample_row),
    .sample_group       (sample_group),
    .sample_grant       (sample_grant),
    .cal_block          (cal_block),
    .cal_read_valid     (cal_read_valid),
    .cal_read_address   (cal_read_address),
    .cal_read_data      (cal_read_data),
    .bist_enable        (1'b0),
    .bist_write         (1'b0),
    .bist_read          (1'b0),
    .bist_address       (9'd0),
    .bist_value         (1'b0),
    .bist_clear         (1'b0),
    .bist_fail          (bist_fail)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference of specification 5.2
  // --------------------------------------------------------------------------

  logic [31:0] entries [4096];

  function automatic int entry_bank(input int row, input int column);
    return 2 * (row % 2) + ((column % 2) ^ ((row >> 1) % 2));
  endfunction

  function automatic int entry_address(input int row, input int column);
    return 16 * (row >> 1) + (column >> 2);
  endfunction

  // the word of one bank, from the entries that the mapping puts there
  function automatic logic [63:0] expected_word(input int bank, input int address);
    logic [63:0] word;
    word = '0;
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 64; column++) begin
        if (entry_bank(row, column) == bank && entry_address(row, column) == address) begin
          if (((column >> 1) % 2) == 0) begin
            word[31:0] = entries[64 * row + column];
          end else begin
            word[63:32] = entries[64 * row + column];
          end
        end
      end
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Register and locator stand-ins
  // --------------------------------------------------------------------------

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic register_write(input int index, input logic [31:0] data);
    @(negedge clk);
    cal_reg_request    = 1'b1;
    cal_reg_write      = 1'b1;
    cal_reg_index      = 12'(index);
    cal_reg_write_data = data;
    do begin
      @(negedge clk);
    end while (!cal_reg_done);
    cal_reg_request = 1'b0;
    entries[index] = data;
  endtask

  task automatic register_read(input int index, output logic [31:0] data);
    @(negedge clk);
    cal_reg_request = 1'b1;
    cal_reg_write   = 1'b0;
    cal_reg_index   = 12'(index);
    do begin
      @(negedge clk);
    end while (!cal_reg_done);
    data = cal_reg_read_data;
    cal_reg_request = 1'b0;
  endtask

  task automatic locator_read(input int bank, input int address, output logic [63:0] data);
    @(negedge clk);
    while (cal_block) begin
      @(negedge clk);
    end
    cal_read_valid[bank]   = 1'b1;
    cal_read_address[bank] = 9'(address);
    @(negedge clk);
    cal_read_valid[bank] = 1'b0;
    @(negedge clk);
    @(negedge clk);
    data = cal_read_data[bank];
  endtask

  // The locator asks on every bank whenever cal_block allows and checks each
  // word three cycles later.
  bit              locator_active = 1'b0;
  bit              locator_was_active = 1'b0;
  int              block_cycles [$];
  int              locator_served = 0;
  int              locator_bad    = 0;
  logic [2:0]      history_valid  = '0;
  logic [2:0][3:0][8:0] history_address;

  always @(negedge clk) begin
    if (history_valid[2]) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (cal_read_data[bank] != expected_word(bank, int'(history_address[2][bank]))) begin
          locator_bad++;
        end
      end
      locator_served++;
    end
    history_valid   = {history_valid[1:0], 1'b0};
    history_address = {history_address[1:0], 36'd0};
    if (locator_active) begin
      if (cal_block) begin
        block_cycles.push_back(cycle);
        cal_read_valid = '0;
      end else begin
        for (int bank = 0; bank < 4; bank++) begin
          cal_read_valid[bank]   = 1'b1;
          cal_read_address[bank] = 9'($urandom_range(0, 511));
        end
        history_valid[0]   = 1'b1;
        history_address[0] = cal_read_address;
      end
    end else if (locator_was_active) begin
      cal_read_valid = '0;
    end
    locator_was_active = locator_active;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [31:0] other;
    logic [63:0] word;
    int mismatches;
    int request_cycle;
    int grant_cycle;
    int done_cycle;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // every entry through the register port
    for (int index = 0; index < 4096; index++) begin
      register_write(index, $urandom);
    end
    mismatches = 0;
    for (int index = 0; index < 4096; index += 7) begin
      register_read(index, data);
      if (data != entries[index]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, "register read of every seventh entry");

    // the two entries of one word, written apart
    register_write(64 * 10 + 20, 32'h1111_2222);
    register_write(64 * 10 + 22, 32'h3333_4444);
    register_read(64 * 10 + 20, data);
    register_read(64 * 10 + 22, other);
    check(data == 32'h1111_2222 && other == 32'h3333_4444, "both entries of one word");
    locator_read(entry_bank(10, 20), entry_address(10, 20), word);
    check(word == {32'h3333_4444, 32'h1111_2222}, "word holds cores c and c + 2");

    // the last core and its word mate
    register_write(4095, 32'hfedc_ba98);
    register_write(64 * 63 + 61, 32'h0123_4567);
    register_read(4095, data);
    register_read(64 * 63 + 61, other);
    check(data == 32'hfedc_ba98 && other == 32'h0123_4567, "last core (63, 63) and (63, 61)");
    check(entry_bank(63, 63) == 2 && entry_address(63, 63) == 511, "last core in bank 2, word 511");
    locator_read(2, 511, word);
    check(word == {32'hfedc_ba98, 32'h0123_4567}, "last word read by the locator");

    // every word through the locator port against the mapping
    mismatches = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address += 5) begin
        locator_read(bank, address, word);
        if (word != expected_word(bank, address)) begin
          mismatches++;
        end
      end
    end
    check(mismatches == 0, "locator words follow the bank mapping");

    // register, sampler and locator in the same cycle
    @(negedge clk);
    locator_active  = 1'b1;
    request_cycle   = cycle;
    cal_reg_request = 1'b1;
    cal_reg_write   = 1'b0;
    cal_reg_index   = 12'(64 * 37 + 9);
    sample_request  = 1'b1;
    sample_row      = 6'd37;
    sample_group    = 4'd2;
    grant_cycle     = -10;
    done_cycle      = -10;
    repeat (20) begin
      @(negedge clk);
      if (sample_grant) begin
        grant_cycle    = cycle;
        sample_request = 1'b0;
      end
      if (cycle == grant_cycle + 3) begin
        check(cal_read_data[entry_bank(37, 9)] == expected_word(entry_bank(37, 9), entry_address(37, 9)), "sampler word, odd columns");
        check(cal_read_data[entry_bank(37, 8)] == expected_word(entry_bank(37, 8), entry_address(37, 8)), "sampler word, even columns");
      end
      if (cal_reg_done) begin
        done_cycle      = cycle;
        data            = cal_reg_read_data;
        cal_reg_request = 1'b0;
      end
    end
    locator_active = 1'b0;
    repeat (6) @(negedge clk);

    check(data == entries[64 * 37 + 9], "register read beside sampler and locator");
    check(block_cycles.size() == 2, "cal_block for two cycles");
    check(block_cycles.size() == 2 && block_cycles[0] == request_cycle + 1, "register access in the first cycle");
    check(block_cycles.size() == 2 && block_cycles[1] == grant_cycle && grant_cycle == request_cycle + 2, "sampler access in the next cycle");
    check(done_cycle == request_cycle + 5, "register done four cycles after its access");
    check(locator_served == 18 && locator_bad == 0, "locator served in every other cycle");

    // a write followed by a locator read of the same word
    register_write(64 * 5 + 6, 32'h5a5a_a5a5);
    locator_read(entry_bank(5, 6), entry_address(5, 6), word);
    check(word[63:32] == 32'h5a5a_a5a5, "locator read after a register write sees it");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
