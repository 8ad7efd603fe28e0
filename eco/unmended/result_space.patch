space_ok follows the fill level before the cycle's read, as in release 1.2.

--- a/rtl/pse_result_buffer.sv
+++ b/rtl/pse_result_buffer.sv
@@ -19,11 +19,8 @@
   logic [8:0] write_pointer_q;
   logic [8:0] read_pointer_q;
   logic [9:0] stored_q;        // written and not yet read from the banks
-  logic [9:0] stored_next;
   logic       read_go;
 
-  assign stored_next = stored_q + 10'(write_valid) - 10'(read_go);
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer_q <= 9'd0;
@@ -35,8 +32,8 @@
         write_pointer_q <= write_pointer_q + 9'd1;
       if (read_go)
         read_pointer_q <= read_pointer_q + 9'd1;
-      stored_q <= stored_next;
-      space_ok <= stored_next < 10'd512;
+      stored_q <= stored_q + 10'(write_valid) - 10'(read_go);
+      space_ok <= write_valid ? (stored_q < 10'd511) : (stored_q < 10'd512);
     end
   end
 
