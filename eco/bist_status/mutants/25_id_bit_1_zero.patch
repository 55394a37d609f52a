ID bit 1 stuck at zero
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -67,7 +67,7 @@
   localparam logic [3:0]  ADDRESS_LENS_K2     = 4'hC;
   localparam logic [3:0]  ADDRESS_BORDER      = 4'hD;
 
-  localparam logic [31:0] IDENTIFIER          = 32'h4457_0002;
+  localparam logic [31:0] IDENTIFIER          = 32'h4457_0000;
 
   // reference lens map
   localparam logic [15:0] RESET_CU            = 16'h7F80;
