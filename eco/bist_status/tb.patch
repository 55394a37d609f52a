--- a/tb/dewarp_tb.sv
+++ b/tb/dewarp_tb.sv
@@ -32,7 +32,7 @@
   localparam int ADDRESS_BORDER      = 'h000D;
   localparam int ADDRESS_CALIBRATION = 'h1000;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4457_0001;
+  localparam logic [31:0] ID_VALUE      = 32'h4457_0002;
   localparam logic [31:0] CONTROL_RUN   = 32'h1;
   localparam logic [31:0] CONTROL_BIST  = 32'h2;
   localparam logic [31:0] CONTROL_CACHE = 32'h4;
@@ -40,11 +40,15 @@
   localparam int STATUS_OVERRUN     = 0;
   localparam int STATUS_SPAN_ERROR  = 1;
   localparam int STATUS_FRAME_ERROR = 2;
-  localparam int STATUS_STEP_ERROR  = 3;
-  localparam int STATUS_BIST_DONE   = 8;
-  localparam int STATUS_BIST_BUSY   = 9;
-  localparam int STATUS_FRAME_BUSY  = 10;
-  localparam logic [31:0] STATUS_STICKY = 32'h0000_000F;
+  localparam int STATUS_STEP_ERROR   = 3;
+  localparam int STATUS_BIST_IGNORED = 4;
+  localparam int STATUS_BIST_DONE    = 8;
+  localparam int STATUS_BIST_BUSY    = 9;
+  localparam int STATUS_FRAME_BUSY   = 10;
+  localparam int STATUS_WINDOW_BUSY  = 11;
+  localparam logic [31:0] STATUS_STICKY  = 32'h0000_000F;
+  localparam logic [31:0] STATUS_IGNORED = 32'h0000_0010;
+  localparam logic [31:0] STATUS_FIELDS  = 32'h0000_0F1F;
 
   // border colors (the same as in make_bench_cases.py); COLOR_FRAME is
   // COLOR_WINDOWS inverted and COLOR_SPAN is COLOR_FOLD inverted
@@ -219,6 +223,8 @@
   task automatic finish_run();
     note($sformatf("%0d errors, %0d frames started, %0d completed, %0d rows compared, %0d register accesses",
                    errors, frames_started, frames_completed, rows_compared, register_accesses));
+    note($sformatf("bist_start writes: %0d started the self-test, %0d set bist_ignored, %0d not shown by a read",
+                   bist_starts_seen, bist_refusals_seen, bist_outcomes_open));
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -229,18 +235,19 @@
 
   function automatic real watchdog_limit(input string name);
     case (name)
-      "frame":     return 45.0e6;
-      "virus":     return 6.0e6;
-      "bist":      return 4.0e6;
-      "registers": return 4.0e6;
-      "windows":   return 40.0e6;
-      "resets":    return 10.0e6;
-      "stream":    return 6.0e6;
-      "span":      return 16.0e6;
-      "fold":      return 4.0e6;
-      "ignored":   return 8.0e6;
-      "assertion": return 6.0e6;
-      default:     return 1.0e5;
+      "frame":       return 45.0e6;
+      "virus":       return 6.0e6;
+      "bist":        return 4.0e6;
+      "registers":   return 4.0e6;
+      "windows":     return 40.0e6;
+      "resets":      return 10.0e6;
+      "stream":      return 6.0e6;
+      "span":        return 16.0e6;
+      "fold":        return 4.0e6;
+      "ignored":     return 8.0e6;
+      "assertion":   return 6.0e6;
+      "bist_status": return 1.5e6;
+      default:       return 1.0e5;
     endcase
   endfunction
 
@@ -771,6 +778,115 @@
     fail($sformatf("%s: STATUS bit %0d did not become %0b (last %08x)", label, bit_index, value, status));
   endtask
 
+  // ==========================================================================
+  // bist_start outcome
+  // ==========================================================================
+
+  // Every CONTROL write with bist_start set either starts the self-test or
+  // sets bist_ignored, never both and never neither. The monitor sees the
+  // register port only: it follows the flag through the writes that can
+  // change it and judges each such write at the next STATUS read. bist_busy
+  // rises only through a start, so a rise since the last STATUS read is one.
+  bit      ignored_known      = 1'b0;
+  bit      ignored_expected   = 1'b0;
+  bit      busy_last          = 1'b1;
+  bit      start_pending      = 1'b0;
+  bit      pending_known      = 1'b0;
+  bit      pending_ignored    = 1'b0;
+  bit      pending_busy       = 1'b1;
+  realtime pending_ns         = 0.0;
+  int      bist_starts_seen   = 0;
+  int      bist_refusals_seen = 0;
+  int      bist_outcomes_open = 0;
+
+  task automatic judge_bist_start(input logic [31:0] status);
+    bit started;
+    bit ignored;
+    started = !pending_busy && status[STATUS_BIST_BUSY] === 1'b1;
+    ignored = status[STATUS_BIST_IGNORED] === 1'b1;
+    if (pending_known && !pending_ignored) begin
+      if (started && ignored) begin
+        fail($sformatf("bist_start both started the self-test and set bist_ignored: STATUS %08x", status));
+      end else if (!started && !ignored && !pending_busy && $realtime - pending_ns < 100000.0) begin
+        fail($sformatf("bist_start neither started the self-test nor set bist_ignored: STATUS %08x", status));
+      end else if (!started && !ignored) begin
+        bist_outcomes_open++;
+      end
+    end else if (!pending_known) begin
+      bist_outcomes_open++;
+    end
+    if (started) begin
+      bist_starts_seen++;
+    end else if (ignored) begin
+      bist_refusals_seen++;
+    end
+    start_pending = 1'b0;
+  endtask
+
+  task automatic follow_access(input logic [13:0] address, input bit write, input logic [31:0] write_data,
+                               input logic [31:0] read_data);
+    if (write && address == 14'(ADDRESS_CONTROL) && write_data[1]) begin
+      if (start_pending) begin
+        bist_outcomes_open++;
+      end
+      start_pending   = 1'b1;
+      pending_known   = ignored_known;
+      pending_ignored = ignored_expected;
+      pending_busy    = busy_last;
+      pending_ns      = $realtime;
+    end else if (write && address == 14'(ADDRESS_STATUS) && write_data[STATUS_BIST_IGNORED]) begin
+      if (start_pending) begin
+        bist_outcomes_open++;
+        start_pending = 1'b0;
+      end
+      ignored_known    = 1'b1;
+      ignored_expected = 1'b0;
+    end else if (!write && address == 14'(ADDRESS_STATUS)) begin
+      if (start_pending) begin
+        judge_bist_start(read_data);
+      end else if (ignored_known && read_data[STATUS_BIST_IGNORED] !== ignored_expected) begin
+        fail($sformatf("bist_ignored reads %0b, expected %0b from the writes since it was last known: STATUS %08x",
+                       read_data[STATUS_BIST_IGNORED], ignored_expected, read_data));
+      end
+      ignored_known    = 1'b1;
+      ignored_expected = read_data[STATUS_BIST_IGNORED] === 1'b1;
+      busy_last        = read_data[STATUS_BIST_BUSY] === 1'b1;
+    end
+  endtask
+
+  // Sampled 1 ns after the rising edge of clk_reg, where reg_ack and
+  // reg_rdata have settled and the master holds its request.
+  bit port_acknowledged = 1'b0;
+
+  initial begin : bist_start_monitor
+    forever begin
+      @(posedge clk_reg);
+      #1;
+      if (reg_req && reg_ack && !port_acknowledged && rst_reg_n && rst_core_n) begin
+        follow_access(reg_addr, reg_we, reg_wdata, reg_rdata);
+      end
+      port_acknowledged = reg_ack;
+    end
+  end
+
+  // A core reset clears the flag and stops the self-test. A write abandoned
+  // by a register reset may have been performed or not.
+  initial begin : bist_start_monitor_resets
+    forever begin
+      @(negedge rst_core_n or negedge rst_reg_n);
+      if (!rst_core_n) begin
+        ignored_known    = 1'b1;
+        ignored_expected = 1'b0;
+        busy_last        = 1'b0;
+        start_pending    = 1'b0;
+      end else if (reg_req && reg_we && !port_acknowledged) begin
+        ignored_known = 1'b0;
+        busy_last     = 1'b1;
+        start_pending = 1'b0;
+      end
+    end
+  end
+
   function automatic logic [31:0] lens_register(input int lens, input int term);
     return (term < 2) ? (32'(LENS_TERMS[lens][term]) & 32'h0000_FFFF) : (32'(LENS_TERMS[lens][term]) & 32'h00FF_FFFF);
   endfunction
@@ -803,7 +919,7 @@
   task automatic check_reset_values(input string label, input int first_index);
     check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, label);
     check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, label);
-    check_register(ADDRESS_STATUS, 32'h0, 32'h0000_070F, label);
+    check_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, label);
     check_register(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, label);
     check_lens(LENS_REFERENCE, label);
     check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, label);
@@ -941,8 +1057,9 @@
     #20000;
     read_status(status);
     note($sformatf("STATUS 20 us after the frame %08x", status));
-    if ((status & (STATUS_STICKY | (32'h1 << STATUS_FRAME_BUSY))) != 0) begin
-      fail($sformatf("error flags or frame_busy after the reference frame: STATUS %08x", status));
+    if ((status & (STATUS_STICKY | STATUS_IGNORED | (32'h3 << STATUS_FRAME_BUSY))) != 0) begin
+      fail($sformatf("error flags, bist_ignored, frame_busy or window_busy after the reference frame: STATUS %08x",
+                     status));
     end
     if (frames_started != 1 || out_transfers != longint'(OUTPUT_SIZE) * OUTPUT_SIZE) begin
       fail($sformatf("output after the last frame with run clear: %0d frames, %0d pixels", frames_started,
@@ -969,7 +1086,8 @@
     queue_window(WINDOW_LINES);
     load_calibration(0, 63);
     wait_rows(1, FIRST_ROWS, "window after the lines beyond line 511");
-    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "STATUS over the window after the lines beyond line 511");
+    check_register(ADDRESS_STATUS, 32'h1 << STATUS_WINDOW_BUSY, STATUS_STICKY | STATUS_IGNORED | (32'h1 << STATUS_WINDOW_BUSY),
+                   "STATUS over the window after the lines beyond line 511");
     check_register(ADDRESS_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "frame count during the next frame");
   endtask
 
@@ -1023,7 +1141,7 @@
     load_table(TABLE_TOP);
     load_calibration_file(BENCH_CALIBRATION);
     power_up();
-    check_register(ADDRESS_STATUS, 32'h0, 32'h0000_0700, "STATUS before the self-test");
+    check_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, "STATUS before the self-test");
 
     waiting_for = "self-test";
     reg_write(ADDRESS_CONTROL, CONTROL_BIST);
@@ -1059,7 +1177,7 @@
     check_register(ADDRESS_CALIBRATION + 2049, 32'h0, 32'hFFFF_FFFF, "calibration zero after the self-test");
     check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test result");
     check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "bist_start reads zero");
-    check_register(ADDRESS_STATUS, 32'h100, 32'h0000_0300, "STATUS after the self-test");
+    check_register(ADDRESS_STATUS, 32'h100, STATUS_FIELDS, "STATUS after the self-test");
 
     // stuck-at cell in each tile macro, so macros 12 to 15 fail
     if ($test$plusargs("macro_fault")) begin
@@ -1087,10 +1205,11 @@
     queue_window(WINDOW_LINES);
     wait_rows(0, 2, "frame after the self-test");
 
-    // bist_start with run set is ignored
+    // bist_start with run set is ignored and sets bist_ignored
     reg_write(ADDRESS_CONTROL, CONTROL_RUN | CONTROL_BIST);
     for (int attempt = 0; attempt < 8; attempt++) begin
-      check_register(ADDRESS_STATUS, 32'h0, 32'h0000_0200, "bist_start ignored while run is set");
+      check_register(ADDRESS_STATUS, STATUS_IGNORED | (32'h1 << STATUS_FRAME_BUSY), 32'h0000_0610,
+                     "bist_start ignored while run is set");
     end
     check_register(ADDRESS_CONTROL, CONTROL_RUN, 32'hFFFF_FFFF, "CONTROL after an ignored bist_start");
     wait_rows(0, FIRST_ROWS, "frame after the self-test");
@@ -1226,7 +1345,7 @@
     end
     // frame_busy stays set: the frame of the ended window still runs
     busy = 32'h1 << STATUS_FRAME_BUSY;
-    check_register(ADDRESS_STATUS, busy | 32'h5, busy | STATUS_STICKY, "STATUS with two sticky bits");
+    check_register(ADDRESS_STATUS, busy | 32'h5, STATUS_FIELDS & ~(32'h1 << STATUS_BIST_DONE), "STATUS with two sticky bits");
     reg_write(ADDRESS_STATUS, 32'h0);
     check_register(ADDRESS_STATUS, busy | 32'h5, busy | STATUS_STICKY, "writing zeros clears nothing");
     reg_write(ADDRESS_STATUS, busy | (32'h1 << STATUS_OVERRUN));
@@ -1640,17 +1759,17 @@
     send_short_lines(16, 3, "lines of three pixels after line 511");
     queue_lines(WINDOW_LINES, 4, 1'b0);
     wait_feed_idle("whole lines after line 511");
-    check_register(ADDRESS_STATUS, 32'h0, 32'h0000_070F, "STATUS after the lines beyond the window");
+    check_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, "STATUS after the lines beyond the window");
 
     // A bist_start written while the self-test runs is ignored, so the test
-    // runs once, for its usual time, and every macro passes.
+    // runs once, for its usual time, and every macro passes. Each sets bist_ignored.
     waiting_for = "self-test with bist_start written again";
     reg_write(ADDRESS_CONTROL, CONTROL_BIST);
     bist_start_ns = $realtime;
     poll_status(STATUS_BIST_BUSY, 1'b1, 20, "bist_start with run clear");
     for (int attempt = 0; attempt < 4; attempt++) begin
       reg_write(ADDRESS_CONTROL, CONTROL_BIST);
-      check_register(ADDRESS_STATUS, 32'h200, 32'h0000_0300, "bist_start written during the self-test");
+      check_register(ADDRESS_STATUS, 32'h210, 32'h0000_0310, "bist_start written during the self-test");
       #(30000.0 + $urandom_range(1000) * 1.37);
     end
     poll_status(STATUS_BIST_DONE, 1'b1, 2000, "self-test with bist_start written again");
@@ -1660,7 +1779,7 @@
                      BIST_OPERATIONS));
     end
     check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test with bist_start written again");
-    check_register(ADDRESS_STATUS, 32'h100, 32'h0000_070F, "STATUS after the self-test");
+    check_register(ADDRESS_STATUS, 32'h110, STATUS_FIELDS, "STATUS after the self-test");
 
     // the next window from its own pix_sof
     set_lens(LENS_TOP);
@@ -1855,6 +1974,185 @@
   endtask
 
   // ==========================================================================
+  // Run: bist_start refusals, bist_ignored and window_busy
+  // ==========================================================================
+
+  // The flag is cleared first, so the write alone decides it: a start raises
+  // bist_busy and leaves the flag clear, a refusal sets the flag and leaves
+  // bist_busy and bist_done as they were.
+  task automatic request_bist(input logic [31:0] control, input bit start, input string label);
+    logic [31:0] earlier;
+    logic [31:0] later;
+    reg_write(ADDRESS_STATUS, STATUS_IGNORED);
+    read_status(earlier);
+    if (earlier[STATUS_BIST_IGNORED]) begin
+      fail($sformatf("%s: bist_ignored not cleared by a write of 1: STATUS %08x", label, earlier));
+    end
+    reg_write(ADDRESS_CONTROL, control);
+    read_status(later);
+    if (start && (!later[STATUS_BIST_BUSY] || later[STATUS_BIST_IGNORED])) begin
+      fail($sformatf("%s: self-test not started: STATUS %08x before the write, %08x after", label, earlier, later));
+    end
+    if (!start && (!later[STATUS_BIST_IGNORED] || later[STATUS_BIST_BUSY] != earlier[STATUS_BIST_BUSY] ||
+                   later[STATUS_BIST_DONE] != earlier[STATUS_BIST_DONE])) begin
+      fail($sformatf("%s: not refused alone: STATUS %08x before the write, %08x after", label, earlier, later));
+    end
+    check_register(ADDRESS_CONTROL, control & (CONTROL_RUN | CONTROL_CACHE), 32'hFFFF_FFFF,
+                   $sformatf("%s: CONTROL", label));
+  endtask
+
+  task automatic raise_overrun(input string label);
+    int lines;
+    lines = overrun_lines;
+    feed_overrun = 1'b1;
+    waiting_for = label;
+    while (overrun_lines == lines && feed_busy) @(negedge clk_pix);
+    if (overrun_lines == lines) begin
+      fail($sformatf("%s: pix_ready never low", label));
+      feed_overrun = 1'b0;
+    end else begin
+      poll_status(STATUS_OVERRUN, 1'b1, 200, label);
+    end
+  endtask
+
+  task automatic run_bist_status();
+    localparam int BIST_OPERATIONS = 10 * (512 + 512 + 512 + 256);
+    localparam logic [31:0] FRAME_BUSY  = 32'h1 << STATUS_FRAME_BUSY;
+    localparam logic [31:0] WINDOW_BUSY = 32'h1 << STATUS_WINDOW_BUSY;
+    localparam logic [31:0] ERRORS      = (32'h1 << STATUS_OVERRUN) | (32'h1 << STATUS_FRAME_ERROR);
+    logic [31:0] value;
+    realtime     bist_start_ns;
+    realtime     bist_ns;
+    int          windows;
+    power_up();
+    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
+
+    // self-test taken, then refused while it runs
+    waiting_for = "self-test";
+    bist_start_ns = $realtime;
+    request_bist(CONTROL_BIST, 1'b1, "bist_start with the block idle");
+    request_bist(CONTROL_BIST, 1'b0, "bist_start while bist_busy");
+    reg_write(ADDRESS_CONTROL, CONTROL_BIST);
+    check_register(ADDRESS_STATUS, STATUS_IGNORED | (32'h1 << STATUS_BIST_BUSY), 32'hFFFF_FFFF,
+                   "second bist_start while bist_busy");
+    poll_status(STATUS_BIST_DONE, 1'b1, 2000, "self-test with bist_start refused during it");
+    bist_ns = $realtime - bist_start_ns;
+    if (bist_ns < BIST_OPERATIONS * core_period || bist_ns > BIST_OPERATIONS * core_period + 20000.0) begin
+      fail($sformatf("self-test with bist_start refused during it took %0.0f ns, expected %0d operations", bist_ns,
+                     BIST_OPERATIONS));
+    end
+    check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test with bist_start refused during it");
+    check_register(ADDRESS_STATUS, 32'h100 | STATUS_IGNORED, 32'hFFFF_FFFF, "STATUS after the self-test");
+
+    // write 1 to clear bit 4 alone
+    reg_write(ADDRESS_STATUS, ~STATUS_IGNORED);
+    check_register(ADDRESS_STATUS, 32'h100 | STATUS_IGNORED, 32'hFFFF_FFFF, "STATUS written with bit 4 clear");
+    reg_write(ADDRESS_STATUS, STATUS_IGNORED);
+    check_register(ADDRESS_STATUS, 32'h100, 32'hFFFF_FFFF, "bist_ignored cleared by a write of 1");
+
+    // run set in the same write, then run set before it; the second clears run
+    request_bist(CONTROL_RUN | CONTROL_BIST, 1'b0, "bist_start with run set in the same write");
+    request_bist(CONTROL_BIST, 1'b0, "bist_start with run set before the write");
+
+    // The warp's frame waits for a window that cannot start with run clear,
+    // so frame_busy stays set until the core reset.
+    request_bist(CONTROL_BIST, 1'b0, "bist_start with frame_busy set and no window");
+    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED, STATUS_FIELDS & ~(32'h1 << STATUS_BIST_DONE),
+                   "STATUS with a frame waiting for its window");
+    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
+    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset of the waiting frame");
+
+    // window_busy during a window whose run is cleared
+    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
+    windows = windows_started;
+    queue_window(WINDOW_LINES);
+    wait_line("first line of the window");
+    wait_line("second line of the window");
+    check_register(ADDRESS_STATUS, FRAME_BUSY | WINDOW_BUSY, STATUS_FIELDS, "STATUS during a window");
+    reg_write(ADDRESS_CONTROL, 32'h0);
+    request_bist(CONTROL_BIST, 1'b0, "bist_start while a window is received");
+    check_register(ADDRESS_STATUS, FRAME_BUSY | WINDOW_BUSY | STATUS_IGNORED, STATUS_FIELDS,
+                   "STATUS during a window with run cleared");
+
+    // pixel reset in mid-window: the window ends, the flag stays
+    wait_line("line before the pixel reset");
+    #(3 * core_period + 0.41);
+    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
+    check_register(ADDRESS_STATUS, STATUS_IGNORED, STATUS_IGNORED, "STATUS in the first access after a pixel reset");
+    poll_status(STATUS_WINDOW_BUSY, 1'b0, 200, "window ended by the pixel reset");
+    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | (32'h1 << STATUS_FRAME_ERROR), STATUS_FIELDS,
+                   "STATUS after the window");
+
+    // register reset with a read in flight and lines arriving
+    queue_lines(0, 16, 1'b0);
+    wait_line("line before the register reset");
+    fork
+      reg_access(1'b0, ADDRESS_ID, '0, value);
+      begin
+        if (!reg_req) begin
+          @(posedge reg_req);
+        end
+        @(posedge clk_reg);
+        #(2 * core_period + 0.23);
+        pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
+      end
+    join
+    check_register(ADDRESS_STATUS, STATUS_IGNORED | FRAME_BUSY, STATUS_IGNORED | FRAME_BUSY | WINDOW_BUSY,
+                   "STATUS in the first access after a register reset");
+    request_bist(CONTROL_BIST, 1'b0, "bist_start after the register reset");
+
+    // core reset with lines arriving
+    wait_line("line before the core reset");
+    #(PIX_PERIOD + 0.17);
+    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
+    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in the first access after a core reset");
+    stop_feed();
+
+    // Sticky bits beside the flag: a window ended by pix_sof, then a line
+    // sent while pix_ready is low behind the frame that still runs.
+    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
+    windows = windows_started;
+    queue_window(10);
+    queue_window(40);
+    waiting_for = "second window of the sticky bits";
+    while (windows_started < windows + 2) @(negedge clk_pix);
+    poll_status(STATUS_FRAME_ERROR, 1'b1, 200, "window ended by pix_sof");
+    raise_overrun("line started while pix_ready was low");
+    request_bist(CONTROL_RUN | CONTROL_BIST, 1'b0, "bist_start with run and frame_busy set");
+    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | ERRORS, STATUS_FIELDS, "STATUS with three sticky bits");
+
+    // writes that clear nothing
+    reg_write(ADDRESS_STATUS, 32'h0);
+    reg_write(ADDRESS_BORDER, STATUS_IGNORED);
+    reg_write(ADDRESS_LENS + 4, STATUS_IGNORED);
+    reg_write(ADDRESS_CONTROL, CONTROL_RUN | STATUS_IGNORED);
+    reg_access(1'b0, ADDRESS_STATUS, 32'hFFFF_FFFF, value);
+    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | ERRORS, STATUS_FIELDS,
+                   "bit 4 written to other registers, and zeros to STATUS");
+
+    // bit 4 alone, bits 3:0 alone, then all
+    reg_write(ADDRESS_STATUS, STATUS_IGNORED);
+    check_register(ADDRESS_STATUS, FRAME_BUSY | ERRORS, STATUS_FIELDS, "W1C of bist_ignored alone");
+    reg_write(ADDRESS_CONTROL, CONTROL_RUN | CONTROL_BIST);
+    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED | ERRORS, STATUS_FIELDS, "bist_ignored set again");
+    reg_write(ADDRESS_STATUS, STATUS_STICKY);
+    check_register(ADDRESS_STATUS, FRAME_BUSY | STATUS_IGNORED, STATUS_FIELDS, "W1C of bits 3:0");
+    raise_overrun("second line started while pix_ready was low");
+    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    check_register(ADDRESS_STATUS, FRAME_BUSY, STATUS_FIELDS, "W1C of all sticky bits");
+
+    // the running frame ends with a core reset
+    stop_feed();
+    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
+    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the last core reset");
+    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the last core reset");
+    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    if (bist_refusals_seen < 9 || bist_starts_seen < 1) begin
+      fail($sformatf("bist_start monitor judged %0d starts and %0d refusals", bist_starts_seen, bist_refusals_seen));
+    end
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -1867,18 +2165,19 @@
     watchdog_ns = watchdog_limit(test_name);
     note($sformatf("run %s, core period %0.3f ns", test_name, core_period));
     case (test_name)
-      "frame":     run_frame();
-      "virus":     run_virus();
-      "bist":      run_bist();
-      "registers": run_registers();
-      "windows":   run_windows();
-      "resets":    run_resets();
-      "stream":    run_stream();
-      "span":      run_span();
-      "fold":      run_fold();
-      "ignored":   run_ignored();
-      "assertion": run_assertion();
-      default:     fail($sformatf("unknown run '%s'", test_name));
+      "frame":       run_frame();
+      "virus":       run_virus();
+      "bist":        run_bist();
+      "registers":   run_registers();
+      "windows":     run_windows();
+      "resets":      run_resets();
+      "stream":      run_stream();
+      "span":        run_span();
+      "fold":        run_fold();
+      "ignored":     run_ignored();
+      "assertion":   run_assertion();
+      "bist_status": run_bist_status();
+      default:       fail($sformatf("unknown run '%s'", test_name));
     endcase
     finish_run();
   end
