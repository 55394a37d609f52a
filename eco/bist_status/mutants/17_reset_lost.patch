bist_ignored not reset
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -155,7 +155,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sticky       <= 4'd0;
-      bist_ignored <= 1'b0;
       frame_count  <= 32'd0;
     end else begin
       sticky       <= (sticky & ~sticky_clear) | sticky_set;
