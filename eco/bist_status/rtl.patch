--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -67,7 +67,7 @@
   localparam logic [3:0]  ADDRESS_LENS_K2     = 4'hC;
   localparam logic [3:0]  ADDRESS_BORDER      = 4'hD;
 
-  localparam logic [31:0] IDENTIFIER          = 32'h4457_0001;
+  localparam logic [31:0] IDENTIFIER          = 32'h4457_0002;
 
   // reference lens map
   localparam logic [15:0] RESET_CU            = 16'h7F80;
@@ -140,17 +140,26 @@
   logic [3:0]  sticky_set;
   logic [3:0]  sticky_clear;
   logic [31:0] frame_count;
+  logic        bist_ignored;
+  logic        bist_ignored_set;
+  logic        bist_ignored_clear;
 
   assign sticky_set   = {step_error, frame_error, span_error, overrun};
   assign sticky_clear = (register_write && register_index == ADDRESS_STATUS) ? command_write_data[3:0] : 4'd0;
 
+  // a bist_start write that BIST does not take
+  assign bist_ignored_set   = register_write && register_index == ADDRESS_CONTROL && command_write_data[1] && !bist_allowed;
+  assign bist_ignored_clear = register_write && register_index == ADDRESS_STATUS && command_write_data[4];
+
   // a new event wins over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sticky      <= 4'd0;
-      frame_count <= 32'd0;
+      sticky       <= 4'd0;
+      bist_ignored <= 1'b0;
+      frame_count  <= 32'd0;
     end else begin
-      sticky <= (sticky & ~sticky_clear) | sticky_set;
+      sticky       <= (sticky & ~sticky_clear) | sticky_set;
+      bist_ignored <= (bist_ignored & ~bist_ignored_clear) | bist_ignored_set;
       if (frame_done) begin
         frame_count <= frame_count + 32'd1;
       end
@@ -192,7 +201,7 @@
       case (register_index)
         ADDRESS_ID:          register_read_data = IDENTIFIER;
         ADDRESS_CONTROL:     register_read_data = {29'd0, cache_off, 1'b0, run};
-        ADDRESS_STATUS:      register_read_data = {21'd0, frame_busy, bist_busy, bist_done, 4'd0, sticky};
+        ADDRESS_STATUS:      register_read_data = {20'd0, window_busy, frame_busy, bist_busy, bist_done, 3'd0, bist_ignored, sticky};
         ADDRESS_BIST_RESULT: register_read_data = {macro_fail, macro_pass};
         ADDRESS_FRAME_COUNT: register_read_data = frame_count;
         ADDRESS_LENS_CU:     register_read_data = {16'd0, lens_cu};
