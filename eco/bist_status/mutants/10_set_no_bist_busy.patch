bist_busy not counted
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -148,7 +148,7 @@
   assign sticky_clear = (register_write && register_index == ADDRESS_STATUS) ? command_write_data[3:0] : 4'd0;
 
   // a bist_start write that BIST does not take
-  assign bist_ignored_set   = register_write && register_index == ADDRESS_CONTROL && command_write_data[1] && !bist_allowed;
+  assign bist_ignored_set   = register_write && register_index == ADDRESS_CONTROL && command_write_data[1] && (run | command_write_data[0] | frame_busy | window_busy);
   assign bist_ignored_clear = register_write && register_index == ADDRESS_STATUS && command_write_data[4];
 
   // a new event wins over a clear in the same cycle
