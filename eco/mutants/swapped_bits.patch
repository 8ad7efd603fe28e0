Match records carry field B's result at bit 62 and field A's at bit 63.

--- a/rtl/pse_result_packer.sv
+++ b/rtl/pse_result_packer.sv
@@ -216,8 +216,8 @@
   // RECORDS
   // The merge fills in the lane number at bits 5:4.
   assign match_record = {entry_value_q[head_q],
-                         entry_result_b_q[head_q],
                          entry_result_a_q[head_q],
+                         entry_result_b_q[head_q],
                          entry_offset_q[head_q],
                          entry_number_q[head_q],
                          seq_q[head_slot],
