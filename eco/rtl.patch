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
index 46cfc8f..fd2ecb3 100644
--- a/rtl/pse_regs.sv
+++ b/rtl/pse_regs.sv
@@ -37,7 +37,7 @@ module pse_regs (
   input  logic [15:0]      snapshot_high
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5053_4501;
+  localparam logic [31:0] ID_VALUE   = 32'h5053_4502;
   localparam logic [1:0]  OKAY       = 2'b00;
   localparam logic [1:0]  SLVERR     = 2'b10;
   localparam int          PROGRAMMED = 15;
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
