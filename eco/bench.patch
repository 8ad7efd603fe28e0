diff --git a/model/pse_model.sv b/model/pse_model.sv
index 9f0a133..4d37907 100644
--- a/model/pse_model.sv
+++ b/model/pse_model.sv
@@ -157,6 +157,8 @@ package pse_model;
     bit match;
     bit replayed;
     bit malformed;
+    bit result_a;                 // each field's compare, carried in match records
+    bit result_b;
     bit [63:0] value_a;
   } tuple_result_t;
 
@@ -231,18 +233,23 @@ package pse_model;
     end
 
     result.value_a = field_is_read(cfg.field_a) ? values[0] : 64'd0;
+    result.result_a = results[0];
+    result.result_b = results[1];
     result.match = !result.malformed && (cfg.prefix[8] ? (results[0] || results[1]) : (results[0] && results[1]));
     return result;
   endfunction
 
   // RECORDS
-  function automatic record_t match_record(bit [31:0] seq, int lp_number, int lp_off, bit replayed, bit [63:0] value_a);
+  function automatic record_t match_record(bit [31:0] seq, int lp_number, int lp_off, bit replayed, bit result_a, bit result_b,
+                                           bit [63:0] value_a);
     record_t record = 0;
     record[3:0]    = KIND_MATCH;
     record[6]      = replayed;
     record[39:8]   = seq;
     record[49:40]  = 10'(lp_number);
     record[61:50]  = 12'(lp_off);
+    record[62]     = result_a;
+    record[63]     = result_b;
     record[127:64] = value_a;
     return record;
   endfunction
@@ -310,7 +317,7 @@ package pse_model;
         if (tuple.malformed) counts.malformed++;
         if (tuple.match) begin
           counts.matched++;
-          records.push_back(match_record(seq, n, lp_off, tuple.replayed, tuple.value_a));
+          records.push_back(match_record(seq, n, lp_off, tuple.replayed, tuple.result_a, tuple.result_b, tuple.value_a));
         end
       end
     end
@@ -330,7 +337,8 @@ package pse_model;
 
   function automatic string record_text(record_t record);
     if (record[3:0] == KIND_MATCH)
-      return $sformatf("match seq %0d lane %0d lp %0d off %0d replay %0d value %h", record[39:8], record[5:4], record[49:40], record[61:50], record[6], record[127:64]);
+      return $sformatf("match seq %0d lane %0d lp %0d off %0d replay %0d a %0d b %0d value %h", record[39:8], record[5:4], record[49:40], record[61:50],
+                       record[6], record[62], record[63], record[127:64]);
     if (record[3:0] == KIND_PAGE_END)
       return $sformatf("end seq %0d lane %0d status %0d tuples %0d matched %0d skipped %0d bad %0d replays %0d malformed %0d",
                        record[39:8], record[5:4], record[43:40], record[53:44], record[63:54], record[73:64], record[83:74], record[93:84], record[103:94]);
diff --git a/tb/pse_tb.sv b/tb/pse_tb.sv
index 57fcf5a..5ae6f2b 100644
--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -109,7 +109,7 @@ module pse_tb;
   localparam bit [11:0] REG_COMMIT     = 12'h070;
   localparam bit [11:0] REG_COUNT      = 12'h100;
 
-  localparam bit [31:0] ID_VALUE = 32'h5053_4501;
+  localparam bit [31:0] ID_VALUE = 32'h5053_4502;
 
   localparam int OKAY   = 0;
   localparam int SLVERR = 2;
@@ -341,6 +341,7 @@ module pse_tb;
       if (axi_rise && !axi_in && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
         fail("an AXI ready or valid output is high during the AXI reset");
       if (core_in && pg_ready && !commit_requested) fail("pg_ready is high before a commit after the core reset");
+      if (!s_axi_aresetn && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) fail("the AXI master drives a valid during the AXI reset");
     end
 
     // Page port
@@ -826,7 +827,13 @@ module pse_tb;
     if (axi_random) s_axi_araddr = 12'(axi_rng.next());
   endtask
 
-  always @(negedge s_axi_aresetn) axi_resets++;
+  // A master in reset drives its valids low at once (AXI, reset)
+  always @(negedge s_axi_aresetn) begin
+    axi_resets++;
+    s_axi_awvalid = 0;
+    s_axi_wvalid = 0;
+    s_axi_arvalid = 0;
+  end
 
   // REGISTER ACCESS WITH EXPECTED RESPONSES
   function automatic bit is_programmed(bit [11:0] address);
@@ -1191,6 +1198,8 @@ module pse_tb;
   `include "tests/cases/framing_cases.svh"
   `include "tests/cases/protocol_cases.svh"
   `include "tb/pse_tb_tests.svh"
+  `include "tb/pse_tb_revision2.svh"
+  `include "tb/pse_tb_port_cases.svh"
 
   // WATCHDOG
   real watchdog_ns = 2.0e5;
@@ -1227,8 +1236,17 @@ module pse_tb;
       "protocol":     test_protocol();
       "cursor_rate":  test_cursor_rate();
       "two_window":   test_two_window();
+      "revision2":    test_revision2();
+      "commit_close": test_commit_close();
+      "result_drain": test_result_drain();
+      "axi_dropped":  test_axi_dropped();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+    // A design lists twelve runs at most, so revision 2's cases may also follow another test
+    if (test_name != "revision2" && $test$plusargs("revision2")) test_revision2();
+    if (test_name != "commit_close" && $test$plusargs("commit_close")) test_commit_close();
+    if (test_name != "result_drain" && $test$plusargs("result_drain")) test_result_drain();
+    if (test_name != "axi_dropped" && $test$plusargs("axi_dropped")) test_axi_dropped();
     if (pages.num() != 0 || open_page != null) fail("pages without a page-end record at the end");
     $display("%0d pages ended, %0d records checked, %0d pg_ stall and %0d res_ stall cycles since the last core reset",
              page_ends_seen, records_seen, expected_count[CNT_PG_STALL], expected_count[CNT_RES_STALL]);
diff --git a/tb/pse_tb_port_cases.svh b/tb/pse_tb_port_cases.svh
new file mode 100644
index 0000000..144a460
--- /dev/null
+++ b/tb/pse_tb_port_cases.svh
@@ -0,0 +1,239 @@
+// CLOSE WHILE A COMMIT WAITS
+// A page that closes on pg_last before or after its 128th word while a commit waits is the
+// last page of the old configuration. From the second edge after the COMMIT write on,
+// pg_ready stays low while no page is open until the copy, so the page after it runs the
+// new configuration. Under the old one every tuple of 8 bytes or more matches, under the
+// new one none does.
+function automatic config_t close_config(bit all_match);
+  config_t cfg = empty_config();
+  cfg.field_a = field_descriptor(0, 8, 0, 0, 0, all_match ? OP_GE : OP_FALSE);
+  cfg.field_b = field_descriptor(0, 1, 0, 0, 0, OP_TRUE);
+  return cfg;
+endfunction
+
+// A page that closes after the given number of words, with pg_first on its first
+task automatic queue_closing_page(int words);
+  generator.workload_page(builder, 32);
+  for (int w = 0; w < words; w++) queue_word(w == 0, w == words - 1, builder.word(w % PAGE_WORDS));
+endtask
+
+// The open page takes all but its last word, then the commit is written and the last word
+// follows, then the pages after it. The copy waits until the page-end record of every page
+// opened before the commit is in the result buffer, and with res_ready high that record
+// leaves before the copy has sent its configuration words, so no page may open before it.
+task automatic close_during_commit(int words, int next_words);
+  bit [31:0] last_old;
+  bit [31:0] first_new;
+  longint write_cycle;
+  longint opened = -1;
+  configure(close_config(1));
+  program_config(close_config(0));
+  dma_mode = DMA_READY;
+  pg_gap_percent = 0;
+  generator.workload_page(builder, 32);
+  for (int w = 0; w < words - 1; w++) queue_word(w == 0, 0, builder.word(w % PAGE_WORDS));
+  while (pg_queue.size() > 0 || open_page == null || open_page.words < words - 1) @(negedge clk);
+  last_old = open_page.seq;
+  commit_start();
+  write_cycle = commit_cycle[pending_id];
+  queue_word(0, 1, builder.word((words - 1) % PAGE_WORDS));
+  if (next_words > 0) queue_closing_page(next_words);
+  generator.workload_page(builder, 32);
+  queue_page();
+  first_new = last_old + 1;
+  while (!pages.exists(first_new) && !end_cycle_of.exists(first_new)) @(negedge clk);
+  if (pages.exists(first_new)) opened = pages[first_new].open_cycle;
+  commit_finish();
+  drain();
+  if (opened >= 0 && end_cycle_of.exists(last_old) && opened <= end_cycle_of[last_old])
+    fail($sformatf("page %0d opened at edge %0d, %0d edges after the COMMIT write, before page %0d of %0d words had ended",
+                   first_new, opened, opened - write_cycle, last_old, words));
+  note($sformatf("close at %0d words: page %0d ended %0d edges and page %0d opened %0d edges after the COMMIT write",
+                 words, last_old, end_cycle_of[last_old] - write_cycle, first_new, opened - write_cycle));
+endtask
+
+task automatic test_commit_close();
+  close_during_commit(61, 0);
+  close_during_commit(131, 0);
+  close_during_commit(40, 25);
+  check_counters();
+endtask
+
+// RESULT DRAIN
+// With every tuple of the workload a match, 114 records a page, a DMA stall of 2,000
+// cycles fills the result buffer. With res_ready high again, the buffer must drain at a
+// record a cycle while the merge writes, so res_valid stays high in every cycle while the
+// backlog lasts, and the page rate over the refresh periods after the stall is held to
+// the Throughput target.
+localparam int DRAIN_STALL = 2000;
+localparam int DRAIN_CHECK = 500;
+localparam int DRAIN_PERIODS = 4;
+
+function automatic config_t drain_config();
+  config_t cfg = workload_config();
+  cfg.field_a = field_descriptor(0, 4, 0, 0, 0, OP_GE);
+  cfg.const_a = 0;
+  cfg.field_b = field_descriptor(1, 8, 1, 0, 0, OP_GE);
+  cfg.const_b = 0;
+  return cfg;
+endfunction
+
+task automatic test_result_drain();
+  longint stall_start;
+  longint stall_end;
+  int gaps = 0;
+  real pages_taken;
+  real page_cycles;
+  configure(drain_config());
+  dma_mode = DMA_READY;
+  pg_gap_percent = 0;
+  refresh_on = 1;
+  stall_start = (cycle / 3900 + 2) * 3900 + 1000;
+  stall_end = stall_start + DRAIN_STALL;
+  window_start = (stall_end / 3900 + 1) * 3900;
+  window_end = window_start + DRAIN_PERIODS * 3900;
+  window_pages = 0;
+  window_words = 0;
+  fork
+    while (cycle < window_end) begin
+      if (pg_queue.size() < 3 * PAGE_WORDS) begin
+        generator.workload_page(builder, 32);
+        queue_page();
+      end else begin
+        @(negedge clk);
+      end
+    end
+    begin
+      while (cycle < stall_start) @(negedge clk);
+      dma_mode = DMA_RANDOM;
+      dma_ready_percent = 0;
+      while (cycle < stall_end) @(negedge clk);
+      dma_mode = DMA_READY;
+      repeat (8) @(posedge clk);
+      repeat (DRAIN_CHECK) begin
+        @(posedge clk);
+        if (res_ready && !res_valid) gaps++;
+      end
+    end
+  join
+  refresh_on = 0;
+  drain();
+  check_counters();
+  pages_taken = real'(window_words) / real'(PAGE_WORDS);
+  page_cycles = real'(window_end - window_start) / (real'(window_pages) < pages_taken ? real'(window_pages) : pages_taken);
+  $display("result drain: res_valid low in %0d of %0d cycles after the stall, %0.1f cycles a page over %0d refresh periods",
+           gaps, DRAIN_CHECK, page_cycles, DRAIN_PERIODS);
+  if (gaps > 0) fail($sformatf("res_valid was low in %0d of %0d cycles with res_ready high after a DMA stall filled the result buffer", gaps, DRAIN_CHECK));
+  if (page_cycles > 144.0) fail($sformatf("%0.1f cycles a page after a DMA stall, more than 144", page_cycles));
+endtask
+
+// DROPPED ACCESSES
+// A master in reset drops its valids, so a write or read whose ready edge comes after the
+// AXI reset falls has no transfer, and must have no effect and no response. Each access
+// is dropped with the reset falling one to four clk cycles before the edge at which a like
+// access completes. A dropped COMMIT must not copy: the page after it runs the
+// configuration that was active, under which every tuple matches, where the one programmed
+// matches none.
+
+// Raise the valids of an access half a cycle after an interconnect edge, whose number is
+// given back
+task automatic raw_access_start(input bit write, input bit [11:0] address, input bit [31:0] data, output longint start);
+  axi_step();
+  start = cycle;
+  aw_fire = 0;
+  w_fire = 0;
+  b_fire = 0;
+  ar_fire = 0;
+  r_fire = 0;
+  if (write) begin
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hf;
+    s_axi_awvalid = 1;
+    s_axi_wvalid = 1;
+    s_axi_bready = 1;
+  end else begin
+    s_axi_araddr = address;
+    s_axi_arvalid = 1;
+    s_axi_rready = 1;
+  end
+endtask
+
+// Edges from the start of an access to its handshake, from a like access that completes
+task automatic access_latency(input bit write, input bit [11:0] address, output int latency);
+  longint start;
+  raw_access_start(write, address, 0, start);
+  for (int steps = 0; !(write ? aw_fire : ar_fire); steps++) begin
+    axi_step();
+    if (steps > 20) fail("an access of the dropped-access case had no handshake");
+  end
+  latency = int'((write ? aw_fire_cycle : ar_fire_cycle) - start);
+  s_axi_awvalid = 0;
+  s_axi_wvalid = 0;
+  s_axi_arvalid = 0;
+  for (int steps = 0; !(write ? b_fire : r_fire); steps++) begin
+    axi_step();
+    if (steps > 20) fail("an access of the dropped-access case had no response");
+  end
+  s_axi_bready = 0;
+  s_axi_rready = 0;
+endtask
+
+// The engine is idle and configured, so pg_ready stays high through a dropped access
+bit     drop_watch = 0;
+longint drop_start = 0;
+
+always @(posedge clk)
+  if (judging && drop_watch && !pg_ready)
+    fail($sformatf("pg_ready fell on an idle engine %0.1f ns after the valids of an access that the AXI reset dropped rose",
+                   $realtime - real'(drop_start) * period_ns));
+
+task automatic dropped_access(bit write, bit [11:0] address, bit [31:0] data, int early);
+  longint start;
+  int latency;
+  access_latency(write, write ? REG_COMMIT : address, latency);
+  raw_access_start(write, address, data, start);
+  drop_start = start;
+  drop_watch = 1;
+  while (cycle < start + latency - early) @(negedge clk);
+  s_axi_aresetn = 0;
+  hold_cycles(16, 0.5);
+  s_axi_aresetn = 1;
+  s_axi_bready = 0;
+  s_axi_rready = 0;
+  wait_cycles(8);
+  drop_watch = 0;
+endtask
+
+task automatic test_axi_dropped();
+  config_t old_cfg = close_config(1);
+  config_t new_cfg = close_config(0);
+  bit [31:0] status;
+  configure(old_cfg);
+  dma_mode = DMA_READY;
+  for (int early = 4; early >= 1; early--) begin
+    note($sformatf("COMMIT dropped by an AXI reset %0d.5 cycles before its handshake edge", early - 1));
+    program_config(new_cfg);
+    wait_queue_below(1);
+    drain();
+    dropped_access(1, REG_COMMIT, 1, early);
+    read_value(REG_STATUS, status);
+    if (status[3:0] != 4'b1010) fail($sformatf("STATUS reads %h after a dropped COMMIT", status));
+    generator.workload_page(builder, 32);
+    queue_page();
+    drain();
+  end
+  for (int early = 4; early >= 1; early--) begin
+    note($sformatf("reads dropped by an AXI reset %0d.5 cycles before their handshake edge", early - 1));
+    dropped_access(0, REG_COUNT + 8 * CNT_PAGES_IN, 0, early);
+    dropped_access(0, REG_ID, 0, early);
+    read_check(REG_ID);
+  end
+  program_config(new_cfg);
+  commit_and_wait();
+  generator.workload_page(builder, 32);
+  queue_page();
+  drain();
+  check_counters();
+  check_idle_status();
+endtask
diff --git a/tb/pse_tb_revision2.svh b/tb/pse_tb_revision2.svh
new file mode 100644
index 0000000..388d06f
--- /dev/null
+++ b/tb/pse_tb_revision2.svh
@@ -0,0 +1,246 @@
+// REVISION 2
+// Match records carry field A's result at bit 62 and field B's at bit 63. Here field A is
+// a tuple's first byte and field B its second, or variable fields 0 and 1 in the replay
+// schema, and each holds when it equals its constant. The bits are checked against the
+// tuples as built, besides the model's check of every record.
+localparam bit [7:0] REVISION2_A = 8'h5a;
+localparam bit [7:0] REVISION2_B = 8'ha5;
+localparam int REVISION2_CONFIGS = 10;
+localparam int REVISION2_TUPLES = 64;
+localparam bit [31:0] REVISION2_ID = 32'h5053_4502;
+
+typedef struct {
+  int lp;
+  bit a;
+  bit b;
+} revision2_match_t;
+
+revision2_match_t revision2_expected [int unsigned][$];
+int revision2_matches [int unsigned];   // match records seen, for every page tracked
+int revision2_checked = 0;
+
+// Configurations 0 to 7 read the fixed schema, 8 and 9 the replay schema. AND gives records
+// with both bits set, OR shows each field alone, and TRUE and FALSE stand on each field.
+function automatic config_t revision2_config(int index);
+  config_t cfg = empty_config();
+  bit combine = 1;
+  bit [2:0] op_a = OP_EQ;
+  bit [2:0] op_b = OP_EQ;
+  case (index)
+    0, 9: combine = 0;
+    2: begin
+      combine = 0;
+      op_a = OP_TRUE;
+    end
+    3: op_a = OP_FALSE;
+    4: begin
+      combine = 0;
+      op_b = OP_TRUE;
+    end
+    5: op_b = OP_FALSE;
+    6: begin
+      op_a = OP_FALSE;
+      op_b = OP_TRUE;
+    end
+    7: begin
+      op_a = OP_TRUE;
+      op_b = OP_FALSE;
+    end
+    default: ;
+  endcase
+  cfg.prefix = {23'd0, combine, 8'd2};
+  if (index >= 8) begin
+    cfg.explen[0] = 1;
+    cfg.explen[1] = 1;
+    cfg.field_a = field_descriptor(1, 1, 0, 0, 0, op_a);
+    cfg.field_b = field_descriptor(1, 1, 1, 0, 0, op_b);
+  end else begin
+    cfg.field_a = field_descriptor(0, 1, 0, 0, 0, op_a);
+    cfg.field_b = field_descriptor(0, 1, 0, 0, 1, op_b);
+  end
+  cfg.const_a = 64'(REVISION2_A);
+  cfg.const_b = 64'(REVISION2_B);
+  return cfg;
+endfunction
+
+// A byte that is not the given constant, often the other field's
+function automatic byte unsigned revision2_other(pse_random rng, bit [7:0] constant);
+  byte unsigned value;
+  case (rng.below(4))
+    0: value = 8'h00;
+    1: value = constant ^ 8'hff;
+    2: value = constant + 8'd1;
+    default: value = 8'(rng.next());
+  endcase
+  return value == constant ? value ^ 8'h01 : value;
+endfunction
+
+// A tuple of the fixed schema, with its fields' results. A tuple of one byte or none lacks
+// field B or both, and is malformed if a missing field is read.
+function automatic bytes_t revision2_fixed_tuple(pse_random rng, config_t cfg, output bit a, output bit b, output bit malformed);
+  bytes_t tuple;
+  int kind = rng.below(12);
+  bit [2:0] op_a = cfg.field_a[18:16];
+  bit [2:0] op_b = cfg.field_b[18:16];
+  tuple.push_back(kind[0] ? REVISION2_A : revision2_other(rng, REVISION2_A));
+  tuple.push_back(kind[1] ? REVISION2_B : revision2_other(rng, REVISION2_B));
+  repeat (rng.below(3)) tuple.push_back(8'(rng.next()));
+  if (kind >= 10) tuple.delete();
+  else if (kind >= 8) tuple = tuple[0 : 0];
+  a = op_a == OP_TRUE || op_a == OP_EQ && tuple.size() > 0 && tuple[0] == REVISION2_A;
+  b = op_b == OP_TRUE || op_b == OP_EQ && tuple.size() > 1 && tuple[1] == REVISION2_B;
+  malformed = op_a == OP_EQ && tuple.size() < 1 || op_b == OP_EQ && tuple.size() < 2;
+  return tuple;
+endfunction
+
+// A tuple of the replay schema: two prefix bytes, then fields 0 and 1 of one byte each as
+// predicted. A field of two bytes makes the tuple replay, and most such tuples read other
+// results at the predicted places than at the real ones. The record must carry the real ones.
+function automatic bytes_t revision2_replay_tuple(pse_random rng, output bit a, output bit b, output bit malformed);
+  bytes_t tuple = '{8'h11, 8'h22};
+  int kind = rng.below(12);
+  malformed = 0;
+  case (kind)
+    // Predicted
+    0, 1, 2, 3: begin
+      {b, a} = 2'(kind);
+      tuple = {tuple, 8'h01, 8'h00, a ? REVISION2_A : revision2_other(rng, REVISION2_A),
+               8'h01, 8'h00, b ? REVISION2_B : revision2_other(rng, REVISION2_B)};
+    end
+    // Field 0 holds 015a, and the predicted places read 5a for field A and 00 for field B
+    4: begin
+      {b, a} = 2'b10;
+      tuple = {tuple, 8'h02, 8'h00, REVISION2_A, 8'h01, 8'h01, 8'h00, REVISION2_B};
+    end
+    // Field 1 holds 01a5, and its predicted place reads a5
+    5: begin
+      {b, a} = 2'b01;
+      tuple = {tuple, 8'h01, 8'h00, REVISION2_A, 8'h02, 8'h00, REVISION2_B, 8'h01};
+    end
+    // Field 0 holds 005a, and field B's predicted place reads 00
+    6: begin
+      {b, a} = 2'b11;
+      tuple = {tuple, 8'h02, 8'h00, REVISION2_A, 8'h00, 8'h01, 8'h00, REVISION2_B};
+    end
+    // Field 0 holds 015a, and field A's predicted place reads 5a
+    7: begin
+      {b, a} = 2'b00;
+      tuple = {tuple, 8'h02, 8'h00, REVISION2_A, 8'h01, 8'h01, 8'h00, revision2_other(rng, REVISION2_B)};
+    end
+    // Field 0 is empty, so field A's value is 0
+    8: begin
+      {b, a} = 2'b10;
+      tuple = {tuple, 8'h00, 8'h00, 8'h01, 8'h00, REVISION2_B};
+    end
+    // Field 1 runs past the tuple
+    9: begin
+      malformed = 1;
+      tuple = {tuple, 8'h02, 8'h00, REVISION2_A, 8'h00, 8'h05, 8'h00, REVISION2_B};
+    end
+    // Header 1 lies past the tuple
+    10: begin
+      malformed = 1;
+      tuple = {tuple, 8'h02, 8'h00, REVISION2_A, 8'h00};
+    end
+    // Predicted headers, and field 1 past the tuple
+    default: begin
+      malformed = 1;
+      tuple = {tuple, 8'h01, 8'h00, REVISION2_A, 8'h01, 8'h00};
+    end
+  endcase
+  return tuple;
+endfunction
+
+// Sequence number of the next page queued. Pages are queued whole, and only while none is open.
+function automatic bit [31:0] revision2_next_seq();
+  if (open_page != null) fail("a revision 2 page is queued while a page is open");
+  return next_seq + pg_queue.size() / PAGE_WORDS;
+endfunction
+
+// Queue one page of the configuration and note the match records that it must give
+task automatic revision2_queue_page(config_t cfg);
+  bit [31:0] seq = revision2_next_seq();
+  revision2_match_t match;
+  builder.start(rng, 1);
+  revision2_expected[seq] = {};
+  revision2_matches[seq] = 0;
+  repeat (REVISION2_TUPLES) begin
+    bit a;
+    bit b;
+    bit malformed;
+    bytes_t tuple;
+    if (cfg.field_a[0]) tuple = revision2_replay_tuple(rng, a, b, malformed);
+    else tuple = revision2_fixed_tuple(rng, cfg, a, b, malformed);
+    match = '{builder.lp_count, a, b};
+    if (!builder.add_tuple(tuple)) fail("a revision 2 page is full");
+    if (!malformed && (cfg.prefix[8] ? a || b : a && b)) revision2_expected[seq].push_back(match);
+  end
+  builder.finish();
+  queue_page();
+endtask
+
+// A page of one-byte tuples under configuration 5, most of them field A's constant, so that
+// the match count reaches bit 9 and the page-end record's bits 63:62 differ from its match
+// records'
+task automatic revision2_queue_count_page();
+  bit [31:0] seq = revision2_next_seq();
+  revision2_match_t match;
+  builder.start(rng, 1);
+  revision2_expected[seq] = {};
+  revision2_matches[seq] = 0;
+  forever begin
+    bytes_t tuple = '{rng.chance(3, 4) ? REVISION2_A : revision2_other(rng, REVISION2_A)};
+    match = '{builder.lp_count, 1'b1, 1'b0};
+    if (!builder.add_tuple(tuple)) break;
+    if (tuple[0] == REVISION2_A) revision2_expected[seq].push_back(match);
+  end
+  builder.finish();
+  if (revision2_expected[seq].size() < 512) fail("the revision 2 count page has fewer than 512 matches");
+  queue_page();
+endtask
+
+function automatic void revision2_record(record_t record);
+  bit [31:0] seq = record[39:8];
+  revision2_match_t match;
+  if (record[3:0] == KIND_PAGE_END) begin
+    if (revision2_expected[seq].size() != 0)
+      fail($sformatf("page %0d ended %0d match records short", seq, revision2_expected[seq].size()));
+    if (int'(record[63:54]) != revision2_matches[seq])
+      fail($sformatf("page %0d: the page-end record counts %0d matches, %0d were sent", seq, record[63:54], revision2_matches[seq]));
+    revision2_expected.delete(seq);
+    revision2_matches.delete(seq);
+    return;
+  end
+  if (revision2_expected[seq].size() == 0) begin
+    fail($sformatf("page %0d: match record beyond those expected, line pointer %0d", seq, record[49:40]));
+    return;
+  end
+  match = revision2_expected[seq].pop_front();
+  revision2_matches[seq]++;
+  revision2_checked++;
+  if (int'(record[49:40]) != match.lp)
+    fail($sformatf("page %0d: match record for line pointer %0d, %0d expected", seq, record[49:40], match.lp));
+  else if (record[63:62] != {match.b, match.a})
+    fail($sformatf("page %0d line pointer %0d: bits 63:62 read %b, %b expected", seq, match.lp, record[63:62], {match.b, match.a}));
+endfunction
+
+always @(posedge clk)
+  if (judging && res_valid && res_ready && revision2_matches.exists(res_data[39:8])) revision2_record(res_data);
+
+// Four pages of each configuration reach every lane
+task automatic test_revision2();
+  bit [31:0] id;
+  for (int index = 0; index < REVISION2_CONFIGS; index++) begin
+    configure(revision2_config(index));
+    repeat (4) revision2_queue_page(active_cfg);
+    drain();
+  end
+  configure(revision2_config(5));
+  revision2_queue_count_page();
+  drain();
+  check_counters();
+  if (revision2_matches.num() != 0) fail($sformatf("%0d revision 2 pages without a page-end record", revision2_matches.num()));
+  read_value(REG_ID, id);
+  if (id != REVISION2_ID) fail($sformatf("ID reads %h, %h expected", id, REVISION2_ID));
+  $display("revision 2: %0d match records checked bit by bit", revision2_checked);
+endtask
