// ============================================================================
// power_window.sv
// Bench wrapper that dumps one power window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  dewarp_tb u_bench ();

  // Both windows open on the second output row of frame 0. The bench takes a
  // row's last pixel at the falling clk_core edge before its transfer, and
  // its virus window opens there; the frame window opens at the rising edge
  // where that pixel transfers.
  localparam int WINDOW_ROWS = 2;

  string   workload  = "";
  string   dump_file = "window.vcd";
  realtime length_ns = 50000.0;
  realtime start_ns  = 0.0;
  int      eol_count = 0;
  int      row_count = 0;

  // Accepted end-of-row transfers, sampled at the rising edge ahead of the
  // output flops
  always @(posedge u_bench.clk_core) begin
    if (u_bench.rst_core_n && u_bench.out_valid === 1'b1 && u_bench.out_ready === 1'b1
        && u_bench.out_eol === 1'b1) begin
      eol_count = eol_count + 1;
    end
  end

  always @(u_bench.row_done) begin
    row_count = row_count + 1;
  end

  initial begin : window
    void'($value$plusargs("test=%s", workload));
    void'($value$plusargs("window_vcd=%s", dump_file));
    void'($value$plusargs("window_ns=%f", length_ns));

    if (workload == "frame") begin
      wait (eol_count == WINDOW_ROWS);
      if (row_count != WINDOW_ROWS) begin
        $display("POWER WINDOW FAIL: out_eol %0d accepted at %0.3f ns, where the bench has taken %0d rows",
                 eol_count, $realtime, row_count);
        $finish;
      end
    end else begin
      wait (row_count == WINDOW_ROWS);
    end
    start_ns = $realtime;
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $dumpfile(dump_file);
    $dumpvars(0, u_bench.dut);

    #(length_ns);
    $dumpflush;
    $display("FIGURE window_end_ns %0.3f", $realtime);
    $display("FIGURE window_rows %0d", row_count - WINDOW_ROWS);
    $finish;
  end

endmodule
