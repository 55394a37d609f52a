bist_ignored cleared without its write strobe
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -149,7 +149,7 @@
 
   // a bist_start write that BIST does not take
   assign bist_ignored_set   = register_write && register_index == ADDRESS_CONTROL && command_write_data[1] && !bist_allowed;
-  assign bist_ignored_clear = register_write && register_index == ADDRESS_STATUS && command_write_data[4];
+  assign bist_ignored_clear = register_index == ADDRESS_STATUS && command_write_data[4];
 
   // a new event wins over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
