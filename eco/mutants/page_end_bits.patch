Page-end records carry the head entry's field results in bits 63:62 in place of the match count's bits 9:8.

--- a/rtl/pse_result_packer.sv
+++ b/rtl/pse_result_packer.sv
@@ -231,7 +231,7 @@
                          replays_q,
                          bad_q[head_slot],
                          skipped_q[head_slot],
-                         matches_q,
+                         entry_result_b_q[head_q], entry_result_a_q[head_q], matches_q[7:0],
                          tuples_q[head_slot],
                          2'b00,
                          status_q[head_slot],
