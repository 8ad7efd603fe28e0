Field A's result comes from the reorder entry after the head.

--- a/rtl/pse_result_packer.sv
+++ b/rtl/pse_result_packer.sv
@@ -217,7 +217,7 @@
   // The merge fills in the lane number at bits 5:4.
   assign match_record = {entry_value_q[head_q],
                          entry_result_b_q[head_q],
-                         entry_result_a_q[head_q],
+                         entry_result_a_q[head_q + TAG_WIDTH'(1)],
                          entry_offset_q[head_q],
                          entry_number_q[head_q],
                          seq_q[head_slot],
