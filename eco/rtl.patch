diff --git a/rtl/pse_counters.sv b/rtl/pse_counters.sv
index f446148..d7a2e2e 100644
--- a/rtl/pse_counters.sv
+++ b/rtl/pse_counters.sv
@@ -1,4 +1,4 @@
-// Twelve 48-bit event counters and the snapshot behind COUNT_HI.
+// Twelve 48-bit event counters, read through the register block.
 module pse_counters (
   input  logic        clk,
   input  logic        rst_n,
@@ -15,9 +15,8 @@ module pse_counters (
   input  logic        event_pg_stall,
   input  logic        event_res_stall,
   input  logic [3:0]  read_index,
-  input  logic        snapshot_strobe,
   output logic [31:0] count_low,
-  output logic [15:0] snapshot_high
+  output logic [15:0] count_high
 );
 
   localparam int COUNTERS = 12;
@@ -62,19 +61,11 @@ module pse_counters (
     end
   end
 
-  // READ AND SNAPSHOT
-  // The strobe is high for a whole axi_clk cycle. The snapshot is therefore
-  // taken twice and keeps the value of the edge on which the read completes.
+  // READ
   logic [47:0] selected;
 
-  assign selected  = (read_index < 4'(COUNTERS)) ? count_q[read_index] : 48'd0;
-  assign count_low = selected[31:0];
-
-  always_ff @(posedge clk) begin
-    if (!rst_n)
-      snapshot_high <= 16'd0;
-    else if (snapshot_strobe)
-      snapshot_high <= selected[47:32];
-  end
+  assign selected   = (read_index < 4'(COUNTERS)) ? count_q[read_index] : 48'd0;
+  assign count_low  = selected[31:0];
+  assign count_high = selected[47:32];
 
 endmodule
diff --git a/rtl/pse_ingest.sv b/rtl/pse_ingest.sv
index cf536d3..25f446c 100644
--- a/rtl/pse_ingest.sv
+++ b/rtl/pse_ingest.sv
@@ -195,7 +195,9 @@ module pse_ingest (
   // READY
   // pg_ready is decided two edges ahead of the transfer it allows. The state
   // after the word in the input register must therefore take one more word
-  // of any kind whenever pg_ready is already high.
+  // of any kind whenever pg_ready is already high. While a commit waits, that
+  // word closes the open page if it carries pg_last, so pg_ready falls with it
+  // and no page opens before the copy.
   logic       open_next;
   logic [7:0] count_next;
   logic       bad_next;
@@ -203,6 +205,7 @@ module pse_ingest (
   logic [4:0] queue_level;
   logic       slot_ok;
   logic       queue_ok;
+  logic       closing_on_port;
   logic       ready_next;
 
   assign open_next     = accepted ? !closes : page_open_q;
@@ -212,7 +215,8 @@ module pse_ingest (
   assign queue_level   = 5'(queue_count_q) + 5'(pushes);
   assign slot_ok       = (slot_busy_next != 4'hf) | (open_next & !last_word_due);
   assign queue_ok      = queue_level <= (ready_q ? 5'd4 : 5'd6);
-  assign ready_next    = ((open_next & !last_word_due) | admit) & slot_ok & queue_ok;
+  assign closing_on_port = ready_q & pg_valid & pg_last;
+  assign ready_next    = ((open_next & !last_word_due & !closing_on_port) | admit) & slot_ok & queue_ok;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
diff --git a/rtl/pse_lane.sv b/rtl/pse_lane.sv
index a3319d6..5ba8abd 100644
--- a/rtl/pse_lane.sv
+++ b/rtl/pse_lane.sv
@@ -124,6 +124,8 @@ module pse_lane #(
   logic                     done_match;
   logic                     done_replayed;
   logic                     done_malformed;
+  logic                     done_result_a;
+  logic                     done_result_b;
   logic [63:0]              done_value;
 
   // SCAN
@@ -325,6 +327,8 @@ module pse_lane #(
     .done_match        (done_match),
     .done_replayed     (done_replayed),
     .done_malformed    (done_malformed),
+    .done_result_a     (done_result_a),
+    .done_result_b     (done_result_b),
     .done_value        (done_value)
   );
 
@@ -351,6 +355,8 @@ module pse_lane #(
     .done_match        (done_match),
     .done_replayed     (done_replayed),
     .done_malformed    (done_malformed),
+    .done_result_a     (done_result_a),
+    .done_result_b     (done_result_b),
     .done_value        (done_value),
     .rec_credit        (rec_credit),
     .rec_valid         (rec_valid),
diff --git a/rtl/pse_predicate.sv b/rtl/pse_predicate.sv
index 5dc2b65..dce4ea1 100644
--- a/rtl/pse_predicate.sv
+++ b/rtl/pse_predicate.sv
@@ -26,6 +26,8 @@ module pse_predicate #(
   output logic                              done_match,
   output logic                              done_replayed,
   output logic                              done_malformed,
+  output logic                              done_result_a,
+  output logic                              done_result_b,
   output logic [63:0]                       done_value
 );
 
@@ -160,6 +162,8 @@ module pse_predicate #(
   assign done_match     = !extend_malformed_q && (combine ? (result_a || result_b) : (result_a && result_b));
   assign done_replayed  = extend_replayed_q;
   assign done_malformed = extend_malformed_q;
+  assign done_result_a  = result_a;
+  assign done_result_b  = result_b;
   assign done_value     = extend_a_q;
 
 endmodule
diff --git a/rtl/pse_regs.sv b/rtl/pse_regs.sv
index 46cfc8f..eb76d24 100644
--- a/rtl/pse_regs.sv
+++ b/rtl/pse_regs.sv
@@ -32,12 +32,11 @@ module pse_regs (
   input  logic             configured,
   input  logic             engine_empty,
   output logic [3:0]       count_index,
-  output logic             snapshot_strobe,
   input  logic [31:0]      count_low,
-  input  logic [15:0]      snapshot_high
+  input  logic [15:0]      count_high
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5053_4501;
+  localparam logic [31:0] ID_VALUE   = 32'h5053_4502;
   localparam logic [1:0]  OKAY       = 2'b00;
   localparam logic [1:0]  SLVERR     = 2'b10;
   localparam int          PROGRAMMED = 15;
@@ -104,18 +103,24 @@ module pse_regs (
   end
 
   // HANDSHAKES
-  // A valid seen in the input register stays high until its transfer, which
-  // makes the payload registered in the ready cycle the one transferred. The
-  // access completes on the transfer edge. bready and rready act unregistered
-  // on bvalid and rvalid, because a response must drop on the edge that takes it.
+  // Ready rises one cycle after the valids are seen, and the payload registered
+  // in the ready cycle is the one transferred. A master in reset drops its
+  // valids before ready rises, so an access completes only where the valids
+  // are still high at the ready edge. bready and rready act unregistered on
+  // bvalid and rvalid, because a response must drop on the edge that takes it.
   logic       write_ready_q;
   logic       read_ready_q;
+  logic       write_go;
+  logic       read_go;
   logic       bvalid_q;
   logic       rvalid_q;
   logic       write_error;
   logic       read_error;
   logic [31:0] read_value;
 
+  assign write_go = write_ready_q & s_axi_awvalid & s_axi_wvalid;
+  assign read_go  = read_ready_q & s_axi_arvalid;
+
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       write_ready_q <= 1'b0;
@@ -125,11 +130,11 @@ module pse_regs (
     end else begin
       write_ready_q <= awvalid_q & wvalid_q & !write_ready_q & !bvalid_q;
       read_ready_q  <= arvalid_q & !read_ready_q & !rvalid_q;
-      if (write_ready_q)
+      if (write_go)
         bvalid_q <= 1'b1;
       else if (s_axi_bready)
         bvalid_q <= 1'b0;
-      if (read_ready_q)
+      if (read_go)
         rvalid_q <= 1'b1;
       else if (s_axi_rready)
         rvalid_q <= 1'b0;
@@ -141,9 +146,9 @@ module pse_regs (
   logic read_error_q;
 
   always_ff @(posedge axi_clk) begin
-    if (write_ready_q)
+    if (write_go)
       write_error_q <= write_error;
-    if (read_ready_q) begin
+    if (read_go) begin
       read_error_q <= read_error;
       s_axi_rdata  <= read_value;
     end
@@ -174,13 +179,13 @@ module pse_regs (
     if (write_index != 5'h1f) begin
       write_error = busy;
       if (!busy)
-        write_programmed[write_index[3:0]] = write_ready_q;
+        write_programmed[write_index[3:0]] = write_go;
     end else if (write_address_q == ADDRESS_COMMIT) begin
       if (!core_rst_n) begin
         write_error = 1'b1;
       end else if (write_strobe_q[0] && write_data_q[0]) begin
         write_error  = busy;
-        write_commit = write_ready_q & !busy;
+        write_commit = write_go & !busy;
       end else begin
         write_error = 1'b0;
       end
@@ -246,7 +251,18 @@ module pse_regs (
   assign read_index      = programmed_index(read_address_q);
   assign read_counter    = (read_address_q[9:5] == 5'b00010) & (read_address_q[4:1] < 4'd12);
   assign count_index     = read_address_q[4:1];
-  assign snapshot_strobe = read_ready_q & read_counter & !read_address_q[0] & core_rst_n;
+
+  // COUNT_HI SNAPSHOT
+  // Taken on the edge on which a COUNT_LO read completes, so that it matches
+  // the low word returned. Only a core reset clears it.
+  logic [15:0] snapshot_high_q;
+
+  always_ff @(posedge axi_clk) begin
+    if (!core_rst_n)
+      snapshot_high_q <= 16'd0;
+    else if (read_go && read_counter && !read_address_q[0])
+      snapshot_high_q <= count_high;
+  end
 
   always_comb begin
     read_error = 1'b0;
@@ -263,7 +279,7 @@ module pse_regs (
     end else if (read_counter) begin
       read_error = !core_rst_n;
       if (core_rst_n)
-        read_value = read_address_q[0] ? 32'(snapshot_high) : count_low;
+        read_value = read_address_q[0] ? 32'(snapshot_high_q) : count_low;
     end else begin
       read_error = 1'b1;
     end
diff --git a/rtl/pse_result_buffer.sv b/rtl/pse_result_buffer.sv
index 92aa31c..427d179 100644
--- a/rtl/pse_result_buffer.sv
+++ b/rtl/pse_result_buffer.sv
@@ -19,8 +19,11 @@ module pse_result_buffer (
   logic [8:0] write_pointer_q;
   logic [8:0] read_pointer_q;
   logic [9:0] stored_q;        // written and not yet read from the banks
+  logic [9:0] stored_next;
   logic       read_go;
 
+  assign stored_next = stored_q + 10'(write_valid) - 10'(read_go);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer_q <= 9'd0;
@@ -32,8 +35,8 @@ module pse_result_buffer (
         write_pointer_q <= write_pointer_q + 9'd1;
       if (read_go)
         read_pointer_q <= read_pointer_q + 9'd1;
-      stored_q <= stored_q + 10'(write_valid) - 10'(read_go);
-      space_ok <= write_valid ? (stored_q < 10'd511) : (stored_q < 10'd512);
+      stored_q <= stored_next;
+      space_ok <= stored_next < 10'd512;
     end
   end
 
diff --git a/rtl/pse_result_packer.sv b/rtl/pse_result_packer.sv
index 736cf1c..17fe15a 100644
--- a/rtl/pse_result_packer.sv
+++ b/rtl/pse_result_packer.sv
@@ -25,6 +25,8 @@ module pse_result_packer #(
   input  logic                 done_match,
   input  logic                 done_replayed,
   input  logic                 done_malformed,
+  input  logic                 done_result_a,
+  input  logic                 done_result_b,
   input  logic [63:0]          done_value,
   input  logic                 rec_credit,
   output logic                 rec_valid,
@@ -48,6 +50,8 @@ module pse_result_packer #(
   logic [ENTRIES-1:0]       entry_match_q;
   logic [ENTRIES-1:0]       entry_replayed_q;
   logic [ENTRIES-1:0]       entry_malformed_q;
+  logic [ENTRIES-1:0]       entry_result_a_q;
+  logic [ENTRIES-1:0]       entry_result_b_q;
   logic [ENTRIES-1:0][63:0] entry_value_q;
   logic [TAG_WIDTH-1:0]     head_q;
   logic [TAG_WIDTH-1:0]     tail_q;
@@ -115,6 +119,8 @@ module pse_result_packer #(
     logic        match_q;
     logic        replayed_q;
     logic        malformed_q;
+    logic        result_a_q;
+    logic        result_b_q;
     logic [63:0] value_q;
 
     pse_clock_gate u_allocate_gate (
@@ -142,6 +148,8 @@ module pse_result_packer #(
       match_q     <= done_match;
       replayed_q  <= done_replayed;
       malformed_q <= done_malformed;
+      result_a_q  <= done_result_a;
+      result_b_q  <= done_result_b;
       value_q     <= done_value;
     end
 
@@ -152,6 +160,8 @@ module pse_result_packer #(
     assign entry_match_q[e]     = match_q;
     assign entry_replayed_q[e]  = replayed_q;
     assign entry_malformed_q[e] = malformed_q;
+    assign entry_result_a_q[e]  = result_a_q;
+    assign entry_result_b_q[e]  = result_b_q;
     assign entry_value_q[e]     = value_q;
   end
 
@@ -206,7 +216,8 @@ module pse_result_packer #(
   // RECORDS
   // The merge fills in the lane number at bits 5:4.
   assign match_record = {entry_value_q[head_q],
-                         2'b00,
+                         entry_result_b_q[head_q],
+                         entry_result_a_q[head_q],
                          entry_offset_q[head_q],
                          entry_number_q[head_q],
                          seq_q[head_slot],
diff --git a/rtl/pse_top.sv b/rtl/pse_top.sv
index c1f8664..4cea061 100644
--- a/rtl/pse_top.sv
+++ b/rtl/pse_top.sv
@@ -494,9 +494,8 @@ module pse_top (
 
   // COUNTERS
   logic [3:0]  count_index;
-  logic        snapshot_strobe;
   logic [31:0] count_low;
-  logic [15:0] snapshot_high;
+  logic [15:0] count_high;
 
   pse_counters u_counters (
     .clk             (clk),
@@ -514,9 +513,8 @@ module pse_top (
     .event_pg_stall  (event_pg_stall),
     .event_res_stall (event_res_stall),
     .read_index      (count_index),
-    .snapshot_strobe (snapshot_strobe),
     .count_low       (count_low),
-    .snapshot_high   (snapshot_high)
+    .count_high      (count_high)
   );
 
   // REGISTERS
@@ -553,9 +551,8 @@ module pse_top (
     .configured      (configured),
     .engine_empty    (engine_empty_q),
     .count_index     (count_index),
-    .snapshot_strobe (snapshot_strobe),
     .count_low       (count_low),
-    .snapshot_high   (snapshot_high)
+    .count_high      (count_high)
   );
 
 endmodule
