A write or read completes at its ready edge whether or not its valids are still high, as in release 1.2.

--- a/rtl/pse_regs.sv
+++ b/rtl/pse_regs.sv
@@ -103,24 +103,18 @@
   end
 
   // HANDSHAKES
-  // Ready rises one cycle after the valids are seen, and the payload registered
-  // in the ready cycle is the one transferred. A master in reset drops its
-  // valids before ready rises, so an access completes only where the valids
-  // are still high at the ready edge. bready and rready act unregistered on
-  // bvalid and rvalid, because a response must drop on the edge that takes it.
+  // A valid seen in the input register stays high until its transfer, which
+  // makes the payload registered in the ready cycle the one transferred. The
+  // access completes on the transfer edge. bready and rready act unregistered
+  // on bvalid and rvalid, because a response must drop on the edge that takes it.
   logic       write_ready_q;
   logic       read_ready_q;
-  logic       write_go;
-  logic       read_go;
   logic       bvalid_q;
   logic       rvalid_q;
   logic       write_error;
   logic       read_error;
   logic [31:0] read_value;
 
-  assign write_go = write_ready_q & s_axi_awvalid & s_axi_wvalid;
-  assign read_go  = read_ready_q & s_axi_arvalid;
-
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       write_ready_q <= 1'b0;
@@ -130,11 +124,11 @@
     end else begin
       write_ready_q <= awvalid_q & wvalid_q & !write_ready_q & !bvalid_q;
       read_ready_q  <= arvalid_q & !read_ready_q & !rvalid_q;
-      if (write_go)
+      if (write_ready_q)
         bvalid_q <= 1'b1;
       else if (s_axi_bready)
         bvalid_q <= 1'b0;
-      if (read_go)
+      if (read_ready_q)
         rvalid_q <= 1'b1;
       else if (s_axi_rready)
         rvalid_q <= 1'b0;
@@ -146,9 +140,9 @@
   logic read_error_q;
 
   always_ff @(posedge axi_clk) begin
-    if (write_go)
+    if (write_ready_q)
       write_error_q <= write_error;
-    if (read_go) begin
+    if (read_ready_q) begin
       read_error_q <= read_error;
       s_axi_rdata  <= read_value;
     end
@@ -179,13 +173,13 @@
     if (write_index != 5'h1f) begin
       write_error = busy;
       if (!busy)
-        write_programmed[write_index[3:0]] = write_go;
+        write_programmed[write_index[3:0]] = write_ready_q;
     end else if (write_address_q == ADDRESS_COMMIT) begin
       if (!core_rst_n) begin
         write_error = 1'b1;
       end else if (write_strobe_q[0] && write_data_q[0]) begin
         write_error  = busy;
-        write_commit = write_go & !busy;
+        write_commit = write_ready_q & !busy;
       end else begin
         write_error = 1'b0;
       end
@@ -260,7 +254,7 @@
   always_ff @(posedge axi_clk) begin
     if (!core_rst_n)
       snapshot_high_q <= 16'd0;
-    else if (read_go && read_counter && !read_address_q[0])
+    else if (read_ready_q && read_counter && !read_address_q[0])
       snapshot_high_q <= count_high;
   end
 
