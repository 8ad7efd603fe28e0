ID keeps release 1.2's value, 0x5053_4501.

--- a/rtl/pse_regs.sv
+++ b/rtl/pse_regs.sv
@@ -36,7 +36,7 @@
   input  logic [15:0]      count_high
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5053_4502;
+  localparam logic [31:0] ID_VALUE   = 32'h5053_4501;
   localparam logic [1:0]  OKAY       = 2'b00;
   localparam logic [1:0]  SLVERR     = 2'b10;
   localparam int          PROGRAMMED = 15;
