--- a/tests/unit/ctl_tb.sv
+++ b/tests/unit/ctl_tb.sv
@@ -527,7 +527,7 @@
     release_resets();
 
     // reset values
-    expect_register(14'h0000, 32'h4457_0001, "ID");
+    expect_register(14'h0000, 32'h4457_0002, "ID");
     expect_register(14'h0001, 32'h0000_0000, "CONTROL after reset");
     expect_register(14'h0002, 32'h0000_0000, "STATUS after reset");
     expect_register(14'h0004, 32'h0000_0000, "FRAME_COUNT after reset");
@@ -567,11 +567,14 @@
     check(cal_accesses == 0, "no calibration access for unmapped addresses");
 
     // sticky status
+    expect_register(14'h0002, 32'h0000_0010, "STATUS bist_ignored after a bist_start written with run");
     core_pulse(0);
     core_pulse(3);
-    expect_register(14'h0002, 32'h0000_0009, "STATUS overrun and step_error");
+    expect_register(14'h0002, 32'h0000_0019, "STATUS overrun, step_error and bist_ignored");
     write_register(14'h0002, 32'h0000_0001);
-    expect_register(14'h0002, 32'h0000_0008, "STATUS after clearing overrun");
+    expect_register(14'h0002, 32'h0000_0018, "STATUS after clearing overrun");
+    write_register(14'h0002, 32'h0000_0010);
+    expect_register(14'h0002, 32'h0000_0008, "STATUS after clearing bist_ignored alone");
     core_pulse(1);
     core_pulse(2);
     write_register(14'h0002, 32'hFFFF_FFF8);
@@ -607,6 +610,38 @@
     write_register(14'h0001, 32'h0000_0002);
     window_busy = 1'b0;
     check(bist_start_count == 0 && !bist_busy, "bist_start ignored while running or busy");
+    expect_register(14'h0002, 32'h0000_0010, "STATUS bist_ignored after the refused starts");
+
+    // Each condition that refuses bist_start, alone and with the others: the
+    // write either starts the self-test or sets bist_ignored, never both and
+    // never neither. Run set before the write is reached here with frame_busy
+    // clear, which at the top lasts one cycle between back-to-back frames.
+    for (int refusal = 1; refusal < 16; refusal++) begin
+      logic run_before;
+      logic run_written;
+      logic frame_busy_value;
+      logic window_busy_value;
+      int   starts_before;
+      {run_before, run_written, frame_busy_value, window_busy_value} = 4'(refusal);
+      write_register(14'h0001, {31'd0, run_before});
+      write_register(14'h0002, 32'h0000_0010);
+      frame_busy  = frame_busy_value;
+      window_busy = window_busy_value;
+      starts_before = bist_start_count;
+      write_register(14'h0001, {30'd0, 1'b1, run_written});
+      expect_register(14'h0002, {20'd0, window_busy_value, frame_busy_value, 5'd0, 1'b1, 4'd0},
+                      $sformatf("STATUS after bist_start refused with run %0b before, %0b written, frame_busy %0b, window_busy %0b",
+                                run_before, run_written, frame_busy_value, window_busy_value));
+      check(bist_start_count == starts_before && !bist_busy,
+            $sformatf("no self-test with run %0b before, %0b written, frame_busy %0b, window_busy %0b",
+                      run_before, run_written, frame_busy_value, window_busy_value));
+      check(run == run_written, "run as written with bist_start");
+      frame_busy  = 1'b0;
+      window_busy = 1'b0;
+    end
+    write_register(14'h0001, 32'h0000_0000);
+    write_register(14'h0002, 32'h0000_0010);
+    expect_register(14'h0002, 32'h0000_0000, "STATUS after the refusals, bist_ignored cleared");
 
     // BIST, no fault
     write_register(14'h0001, 32'h0000_0002);
@@ -615,6 +650,8 @@
     expect_register(14'h0002, 32'h0000_0200, "STATUS bist_busy");
     write_register(14'h0001, 32'h0000_0002);
     check(bist_start_count == 1, "bist_start ignored during BIST");
+    expect_register(14'h0002, 32'h0000_0210, "STATUS bist_ignored set by bist_start during BIST");
+    write_register(14'h0002, 32'h0000_0010);
     wait_bist_done();
     check(operations[0] == 5120 && operations[1] == 5120 && operations[2] == 5120, "ten operations a word, 512 words");
     check(tile_operations == 2560, "ten operations a word, 256 words");
