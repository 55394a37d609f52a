bist_ignored read inverted
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -201,7 +201,7 @@
       case (register_index)
         ADDRESS_ID:          register_read_data = IDENTIFIER;
         ADDRESS_CONTROL:     register_read_data = {29'd0, cache_off, 1'b0, run};
-        ADDRESS_STATUS:      register_read_data = {20'd0, window_busy, frame_busy, bist_busy, bist_done, 3'd0, bist_ignored, sticky};
+        ADDRESS_STATUS:      register_read_data = {20'd0, window_busy, frame_busy, bist_busy, bist_done, 3'd0, ~bist_ignored, sticky};
         ADDRESS_BIST_RESULT: register_read_data = {macro_fail, macro_pass};
         ADDRESS_FRAME_COUNT: register_read_data = frame_count;
         ADDRESS_LENS_CU:     register_read_data = {16'd0, lens_cu};
