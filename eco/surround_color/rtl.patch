diff -ruN a/rtl/dewarp.sv b/rtl/dewarp.sv
--- a/rtl/dewarp.sv
+++ b/rtl/dewarp.sv
@@ -184,6 +184,7 @@
   logic [23:0] lens_k0;
   logic [23:0] lens_k1;
   logic [23:0] lens_k2;
+  logic [29:0] border_color;
 
   logic        cal_reg_request;
   logic        cal_reg_write;
@@ -251,6 +252,7 @@
     .lens_k0            (lens_k0),
     .lens_k1            (lens_k1),
     .lens_k2            (lens_k2),
+    .border_color       (border_color),
     .cal_reg_request    (cal_reg_request),
     .cal_reg_write      (cal_reg_write),
     .cal_reg_index      (cal_reg_index),
@@ -368,6 +370,7 @@
     .frame_done           (frame_done),
     .base_row             (base_row),
     .pix_reset_event      (pix_reset_event),
+    .border_color         (border_color),
     .frame_error          (frame_error),
     .window_busy          (window_busy),
     .head_valid           (head_valid),
@@ -467,6 +470,7 @@
     .clk              (clk_core),
     .rst_n            (core_reset_n),
     .clock_gate_test  (clock_gate_test),
+    .border_color     (border_color),
     .cal_block        (cal_block),
     .cal_read_valid   (cal_read_valid),
     .cal_read_address (cal_read_address),
@@ -555,6 +559,7 @@
     .lens_k0         (lens_k0),
     .lens_k1         (lens_k1),
     .lens_k2         (lens_k2),
+    .border_color    (border_color),
     .frame_start     (frame_start),
     .frame_done      (frame_done),
     .frame_busy      (frame_busy),
diff -ruN a/rtl/locator.sv b/rtl/locator.sv
--- a/rtl/locator.sv
+++ b/rtl/locator.sv
@@ -9,6 +9,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             clock_gate_test,
+  input  logic [29:0]      border_color,
 
   input  logic             cal_block,
   output logic [3:0]       cal_read_valid,
@@ -914,6 +915,7 @@
     .record_weight  (record_weight),
     .record_bank    (record_bank),
     .val_read_data  (val_read_data),
+    .border_color   (border_color),
     .sample_valid   (sample_valid),
     .sample_tag     (sample_tag),
     .sample_value   (sample_value)
diff -ruN a/rtl/locator_blend.sv b/rtl/locator_blend.sv
--- a/rtl/locator_blend.sv
+++ b/rtl/locator_blend.sv
@@ -16,6 +16,7 @@
   input  logic [2:0][1:0]      record_bank,
 
   input  logic [3:0][31:0]     val_read_data,
+  input  logic [29:0]          border_color,
 
   output logic                 sample_valid,
   output logic [TAG_WIDTH-1:0] sample_tag,
@@ -174,6 +175,6 @@
 
   assign sample_valid = product_valid;
   assign sample_tag   = product_tag;
-  assign sample_value = product_present ? result : 30'd0;
+  assign sample_value = product_present ? result : border_color;
 
 endmodule
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -24,6 +24,7 @@
   output logic [23:0] lens_k0,
   output logic [23:0] lens_k1,
   output logic [23:0] lens_k2,
+  output logic [29:0] border_color,
 
   // calibration access
   output logic        cal_reg_request,
@@ -64,6 +65,7 @@
   localparam logic [3:0]  ADDRESS_LENS_K0     = 4'hA;
   localparam logic [3:0]  ADDRESS_LENS_K1     = 4'hB;
   localparam logic [3:0]  ADDRESS_LENS_K2     = 4'hC;
+  localparam logic [3:0]  ADDRESS_BORDER      = 4'hD;
 
   localparam logic [31:0] IDENTIFIER          = 32'h4457_0001;
 
@@ -102,6 +104,7 @@
       lens_k0    <= RESET_K0;
       lens_k1    <= RESET_K1;
       lens_k2    <= RESET_K2;
+      border_color <= 30'd0;
     end else begin
       bist_start <= register_write && register_index == ADDRESS_CONTROL && command_write_data[1] && bist_allowed;
       if (register_write && register_index == ADDRESS_CONTROL) begin
@@ -123,6 +126,9 @@
       if (register_write && register_index == ADDRESS_LENS_K2) begin
         lens_k2 <= command_write_data[23:0];
       end
+      if (register_write && register_index == ADDRESS_BORDER) begin
+        border_color <= command_write_data[29:0];
+      end
     end
   end
 
@@ -194,6 +200,7 @@
         ADDRESS_LENS_K0:     register_read_data = {8'd0, lens_k0};
         ADDRESS_LENS_K1:     register_read_data = {8'd0, lens_k1};
         ADDRESS_LENS_K2:     register_read_data = {8'd0, lens_k2};
+        ADDRESS_BORDER:      register_read_data = {2'd0, border_color};
         default:             register_read_data = 32'd0;
       endcase
     end
diff -ruN a/rtl/sampler.sv b/rtl/sampler.sv
--- a/rtl/sampler.sv
+++ b/rtl/sampler.sv
@@ -14,6 +14,7 @@
   input  logic                  frame_done,
   input  logic [6:0]            base_row,
   input  logic                  pix_reset_event,
+  input  logic [29:0]           border_color,
   output logic                  frame_error,
   output logic                  window_busy,
 
@@ -484,6 +485,7 @@
   // stage 1 reads the sensor ring, whose pixels arrive in stage 4
   logic [4:1]       stage_valid;
   logic [4:1]       stage_sampled;
+  logic [4:1]       stage_absent;
   logic [4:1][5:0]  stage_row;
   logic [4:1][5:0]  stage_column;
   logic [4:1][5:0]  stage_fx;
@@ -494,10 +496,12 @@
     if (!rst_n) begin
       stage_valid   <= '0;
       stage_sampled <= '0;
+      stage_absent  <= '0;
       pixel_read    <= 1'b0;
     end else begin
       stage_valid   <= {stage_valid[3:1], issue & write_core};
       stage_sampled <= {stage_sampled[3:1], issue & sampled};
+      stage_absent  <= {stage_absent[3:1], issue & line_match & ~sampled};
       pixel_read    <= issue & sampled;
     end
   end
@@ -524,6 +528,7 @@
   logic [11:0]      core_gain;
   logic [5:0]       core_row;
   logic [5:0]       core_column;
+  logic             core_absent;
 
   // absent cores take black pixels
   assign top_pixels    = top_parity ? odd_row_pixels : even_row_pixels;
@@ -540,6 +545,7 @@
       core_gain   <= stage_gain[4];
       core_row    <= stage_row[4];
       core_column <= stage_column[4];
+      core_absent <= stage_absent[4];
     end
   end
 
@@ -613,6 +619,7 @@
   logic [11:0]      pick_gain;
   logic [5:0]       pick_row;
   logic [5:0]       pick_column;
+  logic             pick_absent;
 
   logic             mix_valid;
   logic             mix_last;
@@ -622,6 +629,7 @@
   logic [11:0]      mix_gain;
   logic [5:0]       mix_row;
   logic [5:0]       mix_column;
+  logic             mix_absent;
 
   logic             row_valid;
   logic             row_last;
@@ -631,6 +639,7 @@
   logic [11:0]      row_gain;
   logic [5:0]       row_row;
   logic [5:0]       row_column;
+  logic             row_absent;
 
   logic             mixed_valid;
   logic             mixed_last;
@@ -638,6 +647,7 @@
   logic [11:0]      mixed_gain;
   logic [5:0]       mixed_row;
   logic [5:0]       mixed_column;
+  logic             mixed_absent;
 
   logic             gain_valid;
   logic             gain_last;
@@ -645,6 +655,7 @@
   logic [27:0]      product_high;
   logic [5:0]       gain_row;
   logic [5:0]       gain_column;
+  logic             gain_absent;
 
   logic [9:0]       channel_value;
   logic [19:0]      collected;
@@ -682,6 +693,7 @@
     pick_gain        <= core_gain;
     pick_row         <= core_row;
     pick_column      <= core_column;
+    pick_absent      <= core_absent;
 
     mix_last   <= pick_last;
     mix_top    <= blend_pixel(pick_top, pick_top_step, pick_fx);
@@ -690,6 +702,7 @@
     mix_gain   <= pick_gain;
     mix_row    <= pick_row;
     mix_column <= pick_column;
+    mix_absent <= pick_absent;
 
     row_last       <= mix_last;
     row_near       <= mix_top;
@@ -698,21 +711,26 @@
     row_gain       <= mix_gain;
     row_row        <= mix_row;
     row_column     <= mix_column;
+    row_absent     <= mix_absent;
 
     mixed_last   <= row_last;
     mixed        <= blend_row(row_near, row_step_value, row_fy);
     mixed_gain   <= row_gain;
     mixed_row    <= row_row;
     mixed_column <= row_column;
+    mixed_absent <= row_absent;
 
     gain_last    <= mixed_last;
     product_low  <= mixed * mixed_gain[5:0];
     product_high <= mixed * mixed_gain[11:6];
     gain_row     <= mixed_row;
     gain_column  <= mixed_column;
+    gain_absent  <= mixed_absent;
 
+    // An absent core's channels are all zero here, so the color is ORed in
+    // rather than selected; the patch of the routed layout does the same.
     collected          <= {channel_value, collected[19:10]};
-    value_write_data   <= {channel_value, collected};
+    value_write_data   <= {channel_value, collected} | ({30{gain_absent}} & border_color);
     value_write_row    <= gain_row;
     value_write_column <= gain_column;
   end
diff -ruN a/rtl/warp.sv b/rtl/warp.sv
--- a/rtl/warp.sv
+++ b/rtl/warp.sv
@@ -14,6 +14,7 @@
   input  logic [23:0]      lens_k0,
   input  logic [23:0]      lens_k1,
   input  logic [23:0]      lens_k2,
+  input  logic [29:0]      border_color,
 
   output logic             frame_start,
   output logic             frame_done,
@@ -113,6 +114,7 @@
     .issue_column_fraction (lookup_column_fraction),
     .issue_row_fraction    (lookup_row_fraction),
     .bank_sample           (bank_sample),
+    .border_color          (border_color),
     .pixel_valid           (pixel_valid),
     .pixel_sof             (pixel_sof),
     .pixel_row_end         (pixel_row_end),
diff -ruN a/rtl/warp_interpolate.sv b/rtl/warp_interpolate.sv
--- a/rtl/warp_interpolate.sv
+++ b/rtl/warp_interpolate.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]       issue_column_fraction,
   input  logic [7:0]       issue_row_fraction,
   input  logic [3:0][29:0] bank_sample,
+  input  logic [29:0]      border_color,
 
   output logic             pixel_valid,
   output logic             pixel_sof,
@@ -174,7 +175,7 @@
   always_ff @(posedge blend_clk) begin
     {pixel_last, pixel_row_end, pixel_sof} <= b1_marks;
     for (int c = 0; c < 3; c++) begin
-      pixel_data[10*c +: 10] <= b1_black ? 10'd0 : blend[c][25:16];
+      pixel_data[10*c +: 10] <= b1_black ? border_color[10*c +: 10] : blend[c][25:16];
     end
   end
 
