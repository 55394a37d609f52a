diff -ruN a/tb/dewarp_tb.sv b/tb/dewarp_tb.sv
--- a/tb/dewarp_tb.sv
+++ b/tb/dewarp_tb.sv
@@ -29,6 +29,7 @@
   localparam int ADDRESS_BIST_RESULT = 'h0003;
   localparam int ADDRESS_FRAME_COUNT = 'h0004;
   localparam int ADDRESS_LENS        = 'h0008;
+  localparam int ADDRESS_BORDER      = 'h000D;
   localparam int ADDRESS_CALIBRATION = 'h1000;
 
   localparam logic [31:0] ID_VALUE      = 32'h4457_0001;
@@ -45,6 +46,14 @@
   localparam int STATUS_FRAME_BUSY  = 10;
   localparam logic [31:0] STATUS_STICKY = 32'h0000_000F;
 
+  // border colors (the same as in make_bench_cases.py); COLOR_FRAME is
+  // COLOR_WINDOWS inverted and COLOR_SPAN is COLOR_FOLD inverted
+  localparam logic [31:0] COLOR_WINDOWS = 32'h2B56_9BC9;
+  localparam logic [31:0] COLOR_FRAME   = 32'h14A9_6436;
+  localparam logic [31:0] COLOR_FOLD    = 32'h3E11_F21F;
+  localparam logic [31:0] COLOR_SPAN    = 32'h01EE_0DE0;
+  localparam logic [31:0] COLOR_RESETS  = 32'h3FFF_FFFF;
+
   // lens maps, CU CV K0 K1 K2 (the same terms as in make_bench_cases.py)
   localparam int LENS_REFERENCE    = 0;
   localparam int LENS_TOP          = 1;
@@ -69,35 +78,43 @@
   };
 
   // expected row CRC tables
-  localparam int TABLE_REFERENCE    = 0;
-  localparam int TABLE_TOP          = 1;
-  localparam int TABLE_BOTTOM_RIGHT = 2;
-  localparam int TABLE_TOP_LEFT     = 3;
-  localparam int TABLE_LIMIT        = 4;
-  localparam int TABLE_BEYOND       = 5;
-  localparam int TABLE_FOLD         = 6;
-  localparam int TABLE_TOP_GAIN     = 7;
-  localparam int TABLE_QUARTER      = 8;
-  localparam int TABLES             = 9;
+  localparam int TABLE_REFERENCE          = 0;
+  localparam int TABLE_TOP                = 1;
+  localparam int TABLE_BOTTOM_RIGHT_COLOR = 2;
+  localparam int TABLE_TOP_LEFT_COLOR     = 3;
+  localparam int TABLE_LIMIT              = 4;
+  localparam int TABLE_BEYOND_COLOR       = 5;
+  localparam int TABLE_FOLD_COLOR         = 6;
+  localparam int TABLE_TOP_GAIN           = 7;
+  localparam int TABLE_QUARTER            = 8;
+  localparam int TABLE_REFERENCE_COLOR    = 9;
+  localparam int TABLE_TOP_LEFT_INVERSE   = 10;
+  localparam int TABLES                   = 11;
+
+  // The bench runs from the project root on the patched copy of the sources.
+  localparam string CASES = "build/eco/surround_color/src/tests/cases/";
 
   localparam string TABLE_FILES [TABLES] = '{
-    "tests/cases/reference_frame_crc.hex",
-    "tests/cases/bench_top_crc.hex",
-    "tests/cases/bench_bottom_right_crc.hex",
-    "tests/cases/bench_top_left_gain_crc.hex",
-    "tests/cases/bench_limit_crc.hex",
-    "tests/cases/bench_beyond_crc.hex",
-    "tests/cases/bench_fold_crc.hex",
-    "tests/cases/bench_top_gain_crc.hex",
-    "tests/cases/bench_quarter_crc.hex"
+    {CASES, "reference_frame_crc.hex"},
+    {CASES, "bench_top_crc.hex"},
+    {CASES, "bench_bottom_right_color_crc.hex"},
+    {CASES, "bench_top_left_color_crc.hex"},
+    {CASES, "bench_limit_crc.hex"},
+    {CASES, "bench_beyond_color_crc.hex"},
+    {CASES, "bench_fold_color_crc.hex"},
+    {CASES, "bench_top_gain_crc.hex"},
+    {CASES, "bench_quarter_crc.hex"},
+    {CASES, "reference_color_crc.hex"},
+    {CASES, "bench_top_left_inverse_crc.hex"}
   };
 
-  localparam string REFERENCE_CALIBRATION = "tests/cases/reference_calibration.hex";
-  localparam string BENCH_CALIBRATION     = "tests/cases/bench_calibration.hex";
-  localparam string FOLD_CALIBRATION      = "tests/cases/fold_calibration.hex";
-  localparam string GAIN_CALIBRATION      = "tests/cases/bench_gain_calibration.hex";
-  localparam string LOW_CALIBRATION       = "tests/cases/bench_low_calibration.hex";
-  localparam string VIRUS_CALIBRATION     = "tests/cases/virus_calibration.hex";
+  localparam string REFERENCE_CALIBRATION = {CASES, "reference_calibration.hex"};
+  localparam string BENCH_CALIBRATION     = {CASES, "bench_calibration.hex"};
+  localparam string FOLD_CALIBRATION      = {CASES, "fold_calibration.hex"};
+  localparam string GAIN_CALIBRATION      = {CASES, "bench_gain_calibration.hex"};
+  localparam string LOW_CALIBRATION       = {CASES, "bench_low_calibration.hex"};
+  localparam string EDGE_CALIBRATION      = {CASES, "bench_edge_calibration.hex"};
+  localparam string VIRUS_CALIBRATION     = {CASES, "virus_calibration.hex"};
 
   // pixel patterns
   localparam int PATTERN_TEST    = 0;
@@ -789,6 +806,7 @@
     check_register(ADDRESS_STATUS, 32'h0, 32'h0000_070F, label);
     check_register(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, label);
     check_lens(LENS_REFERENCE, label);
+    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, label);
     if (first_index >= 0) begin
       check_calibration(first_index, label);
       check_calibration(first_index + 2, label);
@@ -889,6 +907,7 @@
   task automatic run_frame();
     logic [31:0] status;
     load_table(TABLE_REFERENCE);
+    load_table(TABLE_REFERENCE_COLOR);
     load_calibration_file(REFERENCE_CALIBRATION);
     power_up();
     check_lens(LENS_REFERENCE, "lens reset values");
@@ -909,6 +928,13 @@
     wait_feed_idle("reference window and the lines after line 511");
     note($sformatf("%0d lines after line 511 sent by frame 0 row %0d", EXTRA_LINES, frame_rows[0]));
     reg_write(ADDRESS_CONTROL, 32'h0);
+
+    // A border color written during the frame may reach the rows not yet
+    // output, so they are not compared. The next window must take it whole.
+    wait_rows(0, OUTPUT_SIZE - 1, "reference frame before the border color write");
+    expect_rows[0] = frame_rows[0];
+    reg_write(ADDRESS_BORDER, COLOR_FRAME);
+    note($sformatf("border color written in frame 0 row %0d, %0d windows started", frame_rows[0], windows_started));
     wait_rows(0, OUTPUT_SIZE, "reference frame");
     $display("FIGURE frame_cycles %0d", last_pixel_cycle - window_start_cycle);
     check_register(ADDRESS_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "frame count");
@@ -932,10 +958,12 @@
     poll_status(STATUS_BIST_DONE, 1'b1, 2000, "self-test after the lines beyond the window");
     wait_feed_idle("lines after line 511 during the self-test");
     check_register(ADDRESS_BIST_RESULT, 32'h0000_FFFF, 32'hFFFF_FFFF, "self-test with lines beyond the window");
+    check_register(ADDRESS_BORDER, COLOR_FRAME, 32'hFFFF_FFFF, "BORDER_COLOR kept by the self-test");
 
     // Still more with run set and the block waiting for a window, then the
-    // next window, which must be sampled from its own line 0.
-    expect_frame(1, TABLE_REFERENCE, FIRST_ROWS);
+    // next window, which must be sampled from its own line 0 and show the
+    // surround in the border color.
+    expect_frame(1, TABLE_REFERENCE_COLOR, FIRST_ROWS);
     reg_write(ADDRESS_CONTROL, CONTROL_RUN);
     queue_lines(WINDOW_LINES + 2 * EXTRA_LINES, EXTRA_LINES, 1'b0);
     queue_window(WINDOW_LINES);
@@ -1073,7 +1101,10 @@
   // ==========================================================================
 
   task automatic run_registers();
-    int          unmapped [10] = '{'h0005, 'h0006, 'h0007, 'h000D, 'h000F, 'h0010, 'h0800, 'h0FFF, 'h2000, 'h3FFF};
+    int          unmapped [11] = '{'h0005, 'h0006, 'h0007, 'h000E, 'h000F, 'h0010, 'h001D, 'h0800, 'h0FFF, 'h2000,
+                                   'h3FFF};
+    logic [31:0] border_patterns [7] = '{32'h3FF0_0000, 32'h000F_FC00, 32'h0000_03FF, 32'h2AAA_AAAA, 32'h1555_5555,
+                                         32'hFFFF_FFFF, 32'hC000_0000};
     logic [31:0] previous;
     logic [31:0] busy;
     int          index;
@@ -1085,6 +1116,7 @@
     check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
     check_register(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT reset value");
     check_lens(LENS_REFERENCE, "lens reset values");
+    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR reset value");
 
     // unmapped addresses
     foreach (unmapped[item]) begin
@@ -1098,6 +1130,7 @@
     check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
     check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after unmapped writes");
     check_lens(LENS_REFERENCE, "lens after unmapped writes");
+    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR after unmapped writes");
 
     // read-only registers and field widths
     reg_write(ADDRESS_ID, 32'h0);
@@ -1126,6 +1159,17 @@
     check_register(ADDRESS_LENS + 4, 32'h00AA_AAAA, 32'hFFFF_FFFF, "LENS_K2 width");
     set_lens(LENS_REFERENCE);
     check_lens(LENS_REFERENCE, "lens restored");
+    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR after lens writes");
+
+    // each channel of BORDER_COLOR alone, both phases of every bit, and bits 31:30
+    foreach (border_patterns[item]) begin
+      reg_write(ADDRESS_BORDER, border_patterns[item]);
+      check_register(ADDRESS_BORDER, border_patterns[item] & 32'h3FFF_FFFF, 32'hFFFF_FFFF,
+                     $sformatf("BORDER_COLOR written with %08x", border_patterns[item]));
+    end
+    reg_write(ADDRESS_BORDER, COLOR_RESETS);
+    check_lens(LENS_REFERENCE, "lens after BORDER_COLOR writes");
+    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after BORDER_COLOR writes");
 
     // both entries of one calibration word, and the last core
     foreach (calibration[entry]) begin
@@ -1201,14 +1245,19 @@
 
   task automatic run_windows();
     logic [31:0] status;
-    load_table(TABLE_BOTTOM_RIGHT);
-    load_table(TABLE_TOP_LEFT);
+    load_table(TABLE_BOTTOM_RIGHT_COLOR);
+    load_table(TABLE_TOP_LEFT_COLOR);
     load_table(TABLE_TOP);
     load_calibration_file(LOW_CALIBRATION);
     power_up();
     set_lens(LENS_BOTTOM_RIGHT);
-    expect_frame(0, TABLE_BOTTOM_RIGHT, OUTPUT_SIZE);
-    expect_frame(1, TABLE_TOP_LEFT, OUTPUT_SIZE);
+
+    // Both maps leave the grid and the lattice hull, so pixels, samples and
+    // cores all take the border color. The rows that the ended windows leave
+    // unsampled stay black.
+    reg_write(ADDRESS_BORDER, COLOR_WINDOWS);
+    expect_frame(0, TABLE_BOTTOM_RIGHT_COLOR, OUTPUT_SIZE);
+    expect_frame(1, TABLE_TOP_LEFT_COLOR, OUTPUT_SIZE);
     expect_frame(2, TABLE_TOP, FIRST_ROWS);
     reg_write(ADDRESS_CONTROL, CONTROL_RUN);
 
@@ -1230,8 +1279,9 @@
     reg_write(ADDRESS_STATUS, 32'h1 << STATUS_FRAME_ERROR);
 
     // Window 1 is sampled with other gains, so a frame 1 made from window 0
-    // shows. No line holding a core is sent before they are loaded.
-    load_calibration_file(GAIN_CALIBRATION);
+    // shows, and with three cores of the left hull given a gain but moved
+    // off the window. No line holding a core is sent before they are loaded.
+    load_calibration_file(EDGE_CALIBRATION);
     load_calibration(0, 15);
 
     // Window 1 waits behind frame 0, so pix_ready falls within a few lines.
@@ -1306,8 +1356,9 @@
     if (access_done) begin
       fail($sformatf("register access completed across a register reset, read %08x (step %0d)", value, step));
     end
-    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF,
-                   $sformatf("access in the first cycle after a register reset (step %0d)", step));
+    check_register(ADDRESS_BORDER, COLOR_RESETS, 32'hFFFF_FFFF,
+                   $sformatf("BORDER_COLOR in the first cycle after a register reset (step %0d)", step));
+    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("ID after a register reset (step %0d)", step));
     check_register(ADDRESS_CONTROL, CONTROL_RUN, 32'hFFFF_FFFF,
                    $sformatf("CONTROL kept by a register reset (step %0d)", step));
   endtask
@@ -1324,6 +1375,8 @@
     #(step * core_period + 0.37);
     pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
     queue_window(WINDOW_LINES);
+    check_register(ADDRESS_BORDER, COLOR_RESETS, 32'hFFFF_FFFF,
+                   $sformatf("BORDER_COLOR in the first cycle after a pixel reset, %s", label));
     poll_status(STATUS_FRAME_ERROR, 1'b1, 200, $sformatf("pixel reset, %s", label));
     if (frames_started != frame + 1) begin
       fail($sformatf("pixel reset restarted the output frame, %s", label));
@@ -1350,11 +1403,15 @@
       if (!access_done || value !== ID_VALUE) begin
         fail($sformatf("read held over a core reset returned %08x (done %0b), %s", value, access_done, label));
       end
+    end else if (step == 2) begin
+      check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF,
+                     $sformatf("BORDER_COLOR in the first cycle after a core reset, %s", label));
     end else begin
       check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF,
                      $sformatf("access in the first cycle after a core reset, %s", label));
     end
     check_reset_values($sformatf("after a core reset, %s", label), 64 * step + 5);
+    reg_write(ADDRESS_BORDER, COLOR_RESETS);
 
     // The other gains make stale core values or tiles show in the next frame.
     if (step % 2 == 0) begin
@@ -1372,6 +1429,7 @@
     load_calibration_file(BENCH_CALIBRATION);
     power_up();
     check_reset_values("reset values after power-up", -1);
+    reg_write(ADDRESS_BORDER, COLOR_RESETS);
     set_lens(LENS_TOP);
     expect_frame(0, TABLE_TOP, FIRST_ROWS);
     reg_write(ADDRESS_CONTROL, CONTROL_RUN);
@@ -1448,8 +1506,9 @@
     logic [31:0] status;
     int          frame;
     load_table(TABLE_LIMIT);
-    load_table(TABLE_BEYOND);
+    load_table(TABLE_BEYOND_COLOR);
     load_table(TABLE_QUARTER);
+    load_table(TABLE_TOP_LEFT_INVERSE);
     load_calibration_file(BENCH_CALIBRATION);
     power_up();
     set_lens(LENS_LIMIT);
@@ -1460,10 +1519,12 @@
     wait_rows(0, FIRST_ROWS, "span at the limit");
     check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "span at the limit");
 
+    // the samples that the span rule drops take the border color
     stop_feed();
     pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
     set_lens(LENS_BEYOND);
-    expect_frame(frames_started, TABLE_BEYOND, FIRST_ROWS);
+    reg_write(ADDRESS_BORDER, COLOR_SPAN);
+    expect_frame(frames_started, TABLE_BEYOND_COLOR, FIRST_ROWS);
     reg_write(ADDRESS_CONTROL, CONTROL_RUN);
     queue_window(WINDOW_LINES);
     wait_rows(frames_started, FIRST_ROWS, "span one row beyond");
@@ -1474,6 +1535,20 @@
     reg_write(ADDRESS_STATUS, 32'h1 << STATUS_SPAN_ERROR);
     check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "span_error cleared");
 
+    // The first rows of the top left map lie wholly off the grid, where the
+    // warp gives the color itself. They take the windows run's color
+    // inverted, so that the warp shows every bit of the color at both levels.
+    stop_feed();
+    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
+    set_lens(LENS_TOP_LEFT);
+    reg_write(ADDRESS_BORDER, COLOR_FRAME);
+    frame = frames_started;
+    expect_frame(frame, TABLE_TOP_LEFT_INVERSE, FIRST_ROWS);
+    reg_write(ADDRESS_CONTROL, CONTROL_RUN);
+    queue_window(WINDOW_LINES);
+    wait_rows(frame, FIRST_ROWS, "top left map in the inverted color");
+    check_register(ADDRESS_STATUS, 32'h0, STATUS_STICKY, "top left map in the inverted color");
+
     // The quarter map shows the whole window at one pixel per sensor pixel
     // and refills its tiles on every output row. The sampler waits at line
     // 199 until the span leaves lattice row 0, then writes the low end of
@@ -1482,6 +1557,10 @@
     stop_feed();
     pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
     load_calibration_file(LOW_CALIBRATION);
+
+    // The core reset returns the border color to zero, which the quarter
+    // map's pixels off the grid and samples outside the hull show.
+    check_register(ADDRESS_BORDER, 32'h0, 32'hFFFF_FFFF, "BORDER_COLOR after the core reset");
     set_lens(LENS_QUARTER);
     frame = frames_started;
     expect_frame(frame, TABLE_QUARTER, QUARTER_ROWS);
@@ -1497,11 +1576,14 @@
   // ==========================================================================
 
   task automatic run_fold();
-    load_table(TABLE_FOLD);
+    load_table(TABLE_FOLD_COLOR);
     load_calibration_file(FOLD_CALIBRATION);
     power_up();
     set_lens(LENS_FOLD);
-    expect_frame(0, TABLE_FOLD, FIRST_ROWS);
+
+    // samples in the invalid triangles and at the step limit take the border color
+    reg_write(ADDRESS_BORDER, COLOR_FOLD);
+    expect_frame(0, TABLE_FOLD_COLOR, FIRST_ROWS);
     reg_write(ADDRESS_CONTROL, CONTROL_RUN);
     queue_window(WINDOW_LINES);
     load_calibration(0, 7);
