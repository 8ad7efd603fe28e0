pg_ready stays up while the word on the port closes the open page, as in release 1.2.

--- a/rtl/pse_ingest.sv
+++ b/rtl/pse_ingest.sv
@@ -195,9 +195,7 @@
   // READY
   // pg_ready is decided two edges ahead of the transfer it allows. The state
   // after the word in the input register must therefore take one more word
-  // of any kind whenever pg_ready is already high. While a commit waits, that
-  // word closes the open page if it carries pg_last, so pg_ready falls with it
-  // and no page opens before the copy.
+  // of any kind whenever pg_ready is already high.
   logic       open_next;
   logic [7:0] count_next;
   logic       bad_next;
@@ -205,7 +203,6 @@
   logic [4:0] queue_level;
   logic       slot_ok;
   logic       queue_ok;
-  logic       closing_on_port;
   logic       ready_next;
 
   assign open_next     = accepted ? !closes : page_open_q;
@@ -215,8 +212,7 @@
   assign queue_level   = 5'(queue_count_q) + 5'(pushes);
   assign slot_ok       = (slot_busy_next != 4'hf) | (open_next & !last_word_due);
   assign queue_ok      = queue_level <= (ready_q ? 5'd4 : 5'd6);
-  assign closing_on_port = ready_q & pg_valid & pg_last;
-  assign ready_next    = ((open_next & !last_word_due & !closing_on_port) | admit) & slot_ok & queue_ok;
+  assign ready_next    = ((open_next & !last_word_due) | admit) & slot_ok & queue_ok;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
