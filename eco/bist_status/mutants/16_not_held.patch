bist_ignored not held
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -159,7 +159,7 @@
       frame_count  <= 32'd0;
     end else begin
       sticky       <= (sticky & ~sticky_clear) | sticky_set;
-      bist_ignored <= (bist_ignored & ~bist_ignored_clear) | bist_ignored_set;
+      bist_ignored <= bist_ignored_set;
       if (frame_done) begin
         frame_count <= frame_count + 32'd1;
       end
