`timescale 1ns/1ps
// Self-checking top-level testbench of the page scan and filter engine.

// VERDICT STATE
package pse_bench;
  int    errors = 0;
  string first_error = "";

  function automatic void error(string reason);
    errors++;
    if (errors == 1) first_error = reason;
    if (errors <= 10) $display("ERROR %s (at %0.1f ns)", reason, $realtime);
    $finish;
  endfunction
endpackage

module pse_tb;
  import pse_model::*;

  // RUN SETTINGS
  real   period_ns = 1.0;
  string test_name = "workload";
  int    seed = 1;
  int    tuple_bytes = 32;
  int    refresh_periods = 10;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         axi_clken = 0;
  logic         pg_valid = 0;
  wire          pg_ready;
  logic         pg_first = 0;
  logic         pg_last = 0;
  logic [255:0] pg_data = 0;
  wire          res_valid;
  logic         res_ready = 0;
  wire  [127:0] res_data;
  logic         s_axi_aresetn = 0;
  logic         s_axi_awvalid = 0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = 0;
  logic         s_axi_wvalid = 0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = 0;
  logic [3:0]   s_axi_wstrb = 0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = 0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  pse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clken     (axi_clken),
    .pg_valid      (pg_valid),
    .pg_ready      (pg_ready),
    .pg_first      (pg_first),
    .pg_last       (pg_last),
    .pg_data       (pg_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_STATUS     = 12'h004;
  localparam bit [11:0] REG_PREFIX     = 12'h010;
  localparam bit [11:0] REG_EXPLEN     = 12'h020;
  localparam bit [11:0] REG_FIELD_A    = 12'h040;
  localparam bit [11:0] REG_CONST_A_LO = 12'h044;
  localparam bit [11:0] REG_CONST_A_HI = 12'h048;
  localparam bit [11:0] REG_FIELD_B    = 12'h050;
  localparam bit [11:0] REG_CONST_B_LO = 12'h054;
  localparam bit [11:0] REG_CONST_B_HI = 12'h058;
  localparam bit [11:0] REG_COMMIT     = 12'h070;
  localparam bit [11:0] REG_COUNT      = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h5053_4501;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // Allowed responses, as a mask over OKAY and SLVERR
  localparam int ALLOW_OKAY   = 1;
  localparam int ALLOW_SLVERR = 2;
  localparam int ALLOW_EITHER = 3;

  localparam int COUNTERS = 12;
  localparam int CNT_PAGES_IN      = 0;
  localparam int CNT_PAGES_FRAMING = 1;
  localparam int CNT_PAGES_DONE    = 2;
  localparam int CNT_TUPLES        = 3;
  localparam int CNT_MATCHES       = 4;
  localparam int CNT_REPLAYS       = 5;
  localparam int CNT_MALFORMED     = 6;
  localparam int CNT_LP_SKIPPED    = 7;
  localparam int CNT_LP_BAD        = 8;
  localparam int CNT_RECORDS_OUT   = 9;
  localparam int CNT_PG_STALL      = 10;
  localparam int CNT_RES_STALL     = 11;

  localparam record_t LANE_MASK = 128'h30;

  // A page whose first word is taken this many edges after a commit's write handshake, with
  // no page open, was admitted before the commit could be seen, because pg_ready is a
  // register. It runs the old configuration. Later, pg_ready stays low until the copy.
  localparam int COMMIT_LAG = 1;

  // FAILURE
  bit judging = 0;
  bit completed = 0;

  function automatic void fail(string reason);
    pse_bench::error($sformatf("%s, test %s", reason, test_name));
  endfunction

  // The verdict is printed here alone, after every process of the last time step has run,
  // because $finish lets the rest of that step go on and a check there can still fail.
  final begin
    if (pse_bench::errors > 0)
      $display("BENCH FAIL %s (%0d errors)", pse_bench::first_error, pse_bench::errors);
    else if (!completed)
      $display("BENCH FAIL the run stopped before its test ended");
    else
      $display("BENCH PASS");
  end

  // Time of a clk edge counted by the edge monitor
  function automatic real edge_time(longint edge_number);
    return (real'(edge_number) - 0.5) * period_ns;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // EDGE STATE
  // All values below are updated at each rising clk edge from the values just before it
  longint cycle = 0;
  bit     clken_q = 0;          // axi_clken as the engine registers it
  bit     after_axi_rise = 0;   // the last clk edge was an interconnect rising edge
  bit     core_sync1 = 0;       // the bench's copy of each reset synchronizer
  bit     core_sync2 = 0;
  bit     axi_sync1 = 0;
  bit     axi_sync2 = 0;
  longint core_changes [$];     // edges at which the core synchronizer changed
  bit     core_states [$];      // and whether the core was then in reset

  // INGEST AND SCOREBOARD STATE
  class page_entry;
    bit [31:0]    seq;
    bit           closed;
    bit           framing;
    bit           first_ok;
    bit           reopened;       // opened by pg_first inside another page
    int           words;
    page_t        bytes;
    config_t      cfg [2];        // the configuration the page must run, then the other one
    int           cfg_id [2];
    int           candidates;
    record_t      expected [2][$];
    page_counts_t counts [2];
    record_t      got [$];
    int           lane;
    longint       open_cycle;
    longint       record_cycle;   // edge of the last record received
    int           longest_gap;
  endclass

  page_entry pages [int unsigned];
  page_entry open_page = null;
  bit [31:0] next_seq = 0;

  // Configuration as the bench knows it
  bit [31:0] programmed [64];
  config_t   active_cfg;
  int        active_id = 0;
  bit        configured = 0;
  config_t   pending_cfg;
  int        pending_id = 0;
  bit        commit_pending = 0;
  bit        commit_requested = 0;   // a commit was taken since the last core reset
  bit        commit_tentative = 0;   // the last COMMIT write set commit_pending
  int        config_count = 0;
  longint    commit_cycle [int];     // write handshake of each commit, by configuration

  longint    expected_count [COUNTERS];
  longint    page_ends_seen = 0;
  longint    records_seen = 0;
  longint    last_progress = 0;
  int        idle_refusals = 0;
  int        lane_of [int];          // lane of each ended page since the core reset
  longint    end_cycle_of [int];     // and the edge of its page-end record
  int        gap_of [int];           // and the longest gap between its records
  int        lane_last_seq [int];    // last page ended on each lane

  // Workload measurement window, in clk edges
  longint    window_start = -1;
  longint    window_end = -1;
  longint    window_pages = 0;
  longint    window_words = 0;

  // PAGE PORT (buffer manager)
  typedef struct packed {
    bit first;
    bit last;
    bit [255:0] data;
  } pg_word_t;

  pg_word_t  pg_queue [$];
  bit        pg_taken = 0;
  bit        pg_pause = 0;
  bit        refresh_on = 0;
  int        pg_gap_percent = 0;
  pse_random pg_rng;

  // RESULT PORT (host DMA)
  localparam int DMA_READY = 0;
  localparam int DMA_RANDOM = 1;
  localparam int DMA_STALLS = 2;

  int        dma_mode = DMA_READY;
  int        dma_ready_percent = 50;
  int        dma_run = 0;
  pse_random dma_rng;
  bit        res_hold = 0;
  record_t   res_held;

  // AXI MASTER STATE
  bit        aw_fire = 0;
  bit        w_fire = 0;
  bit        b_fire = 0;
  bit        ar_fire = 0;
  bit        r_fire = 0;
  int        b_resp_seen = 0;
  int        r_resp_seen = 0;
  bit [31:0] r_data_seen = 0;
  longint    aw_fire_cycle = 0;
  longint    ar_fire_cycle = 0;
  bit        axi_random = 0;
  int        axi_resets = 0;
  int        writes_open = 0;
  int        reads_open = 0;
  int        read_wait = 0;
  bit        b_hold = 0;
  bit        r_hold = 0;
  bit [1:0]  b_held;
  bit [33:0] r_held;
  pse_random axi_rng;

  pse_generator generator;
  pse_random rng;
  page_builder builder;

  initial begin
    foreach (programmed[i]) programmed[i] = 0;
    foreach (expected_count[i]) expected_count[i] = 0;
    active_cfg = empty_config();
    pending_cfg = empty_config();
  end

  // EDGE MONITOR
  // Handshakes and checks use the values from just before each clk edge
  always @(posedge clk) begin
    bit axi_rise;
    bit core_in;
    bit axi_in;
    bit core_was;
    bit axi_was;

    axi_rise = clken_q;
    after_axi_rise = axi_rise;
    clken_q = axi_clken;
    axi_clken <= ~axi_clken;
    cycle++;

    core_in = core_sync2;
    core_was = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    axi_in = axi_sync2;
    axi_was = axi_sync2;
    if (axi_rise) begin
      axi_sync2 = axi_sync1;
      axi_sync1 = s_axi_aresetn;
    end

    // No transfer may complete at an edge where the domain's synchronizer output is low.
    // That runs from the third edge after the reset falls to the second edge after it rises.
    if (judging) begin
      check_known();
      assert (core_in || !(pg_valid && pg_ready) && !(res_valid && res_ready))
        else fail("a pg_ or res_ transfer completed during the core reset");
      assert (!axi_rise || axi_in || !(s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready || s_axi_arvalid && s_axi_arready ||
                                 s_axi_bvalid && s_axi_bready || s_axi_rvalid && s_axi_rready))
        else fail("an s_axi_ transfer completed during the AXI reset");
      if (!core_in && (pg_ready || res_valid))
        fail($sformatf("pg_ready %0d res_valid %0d during the core reset", pg_ready, res_valid));
      if (axi_rise && !axi_in && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("an AXI ready or valid output is high during the AXI reset");
      if (core_in && pg_ready && !commit_requested) fail("pg_ready is high before a commit after the core reset");
    end

    // Page port
    if (pg_valid && pg_ready) begin
      pg_taken = 1;
      if (judging) ingest_word(pg_first, pg_last, pg_data);
      if (cycle >= window_start && cycle < window_end) window_words++;
    end
    // An empty, configured engine with no commit under way takes the next page
    if (judging && core_in && configured && !commit_pending && pages.num() == 0 && pg_valid && !pg_ready) idle_refusals++;
    else idle_refusals = 0;
    if (idle_refusals > 16) fail("pg_ready stays low while the engine is empty and configured");
    if (judging && core_in && pg_valid && !pg_ready) expected_count[CNT_PG_STALL]++;

    // Result port
    if (judging && core_in && res_hold && !(res_valid && res_data == res_held))
      fail("res_valid or res_data changed before res_ready");
    res_hold = core_in && res_valid && !res_ready;
    res_held = res_data;
    if (res_valid && res_ready && judging) record_received(res_data);
    if (judging && core_in && res_valid && !res_ready) expected_count[CNT_RES_STALL]++;

    // AXI ports, at interconnect edges
    if (axi_rise && judging) axi_edge(axi_in, core_in);

    // Reset effects, after the edge's transfers
    if (core_was != core_sync2) begin
      core_changes.push_back(cycle);
      core_states.push_back(!core_sync2);
      if (core_changes.size() > 16) begin
        void'(core_changes.pop_front());
        void'(core_states.pop_front());
      end
      if (judging && !core_sync2) core_reset_effect();
    end
    if (axi_was && !axi_sync2 && judging) axi_reset_effect();

    if (judging && pages.num() == 0 && open_page == null) last_progress = cycle;
    if (judging && cycle - last_progress > 40000)
      fail($sformatf("no record for 40000 cycles with %0d pages in flight", pages.num()));
  end

  function automatic void check_known();
    if ($isunknown({pg_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("a ready or valid output is unknown");
    if (res_valid && $isunknown(res_data)) fail("res_data is unknown while res_valid is high");
    if (s_axi_bvalid && $isunknown(s_axi_bresp)) fail("s_axi_bresp is unknown while s_axi_bvalid is high");
    if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp})) fail("s_axi_rdata or s_axi_rresp is unknown while s_axi_rvalid is high");
  endfunction

  // AXI CLOCK PHASE CHECK
  // Every s_axi_ output must change only just after an interconnect rising edge. It is
  // sampled a quarter and three quarters of a cycle after each clk edge, and axi_clken is
  // high during the first half of exactly the cycles that follow an interconnect edge.
  logic [71:0] axi_out_early = 0;
  logic [71:0] axi_out_late = 0;

  always @(posedge clk) begin
    #(period_ns / 4.0);
    axi_out_early = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                     s_axi_rvalid, s_axi_rdata, s_axi_rresp, 31'd0};
    if (judging && axi_out_early !== axi_out_late && !axi_clken)
      fail("an s_axi_ output changed after a clk edge that is not an interconnect rising edge");
    #(period_ns / 2.0);
    axi_out_late = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                    s_axi_rvalid, s_axi_rdata, s_axi_rresp, 31'd0};
    if (judging && axi_out_late !== axi_out_early) fail("an s_axi_ output changed in the middle of a clk cycle");
  end

  // INGEST MODEL
  // Framing rules, giving every page its number and status
  function automatic void ingest_word(bit first, bit last, bit [255:0] data);
    if (first) begin
      bit reopened = open_page != null;
      if (reopened) close_page(1);
      open_new_page(1, reopened);
    end else if (open_page == null) begin
      open_new_page(0, 0);
    end
    if (open_page.words < PAGE_WORDS)
      for (int i = 0; i < 32; i++) open_page.bytes[32 * open_page.words + i] = data[8 * i +: 8];
    open_page.words++;
    if (last) close_page(!(open_page.first_ok && open_page.words == PAGE_WORDS));
  endfunction

  // A page opened before a commit, or inside it while pg_ready was already decided or by a
  // pg_first inside an open page, runs the old configuration. Any other page opened while
  // the commit is pending was admitted after the copy and runs the new one.
  function automatic void open_new_page(bit first_ok, bit reopened);
    page_entry page = new;
    bit new_config;
    page.seq = next_seq++;
    page.first_ok = first_ok;
    page.reopened = reopened;
    page.words = 0;
    page.closed = 0;
    page.lane = -1;
    page.open_cycle = cycle;
    page.record_cycle = -1;
    page.longest_gap = 0;
    if (!configured && !commit_pending) fail("a page opened while the engine is unconfigured");
    new_config = commit_pending && (!configured || !reopened && cycle - commit_cycle[pending_id] > COMMIT_LAG);
    page.cfg[0] = new_config ? pending_cfg : active_cfg;
    page.cfg_id[0] = new_config ? pending_id : active_id;
    page.candidates = 1;
    if (commit_pending && configured) begin
      page.cfg[1] = new_config ? active_cfg : pending_cfg;
      page.cfg_id[1] = new_config ? active_id : pending_id;
      page.candidates = 2;
    end
    pages[page.seq] = page;
    open_page = page;
    expected_count[CNT_PAGES_IN]++;
  endfunction

  function automatic void close_page(bit framing);
    page_entry page = open_page;
    open_page = null;
    page.closed = 1;
    page.framing = framing;
    for (int c = 0; c < page.candidates; c++) begin
      if (framing) begin
        framing_page(page.seq, page.expected[c]);
        page.counts[c] = zero_counts(STATUS_FRAMING);
      end else begin
        evaluate_page(page.bytes, page.cfg[c], page.seq, page.expected[c], page.counts[c]);
      end
    end
    if (framing) expected_count[CNT_PAGES_FRAMING]++;
  endfunction

  function automatic void record_received(record_t record);
    bit [31:0] seq = record[39:8];
    page_entry page;
    records_seen++;
    expected_count[CNT_RECORDS_OUT]++;
    last_progress = cycle;
    if (record[3:0] != KIND_MATCH && record[3:0] != KIND_PAGE_END) fail($sformatf("record of unknown kind: %h", record));
    if (!pages.exists(seq)) fail($sformatf("record for a page that is not in flight: %s", record_text(record)));
    page = pages[seq];
    if (page.record_cycle >= 0 && cycle - page.record_cycle > page.longest_gap) page.longest_gap = cycle - page.record_cycle;
    page.record_cycle = cycle;
    if (page.lane < 0) page.lane = int'(record[5:4]);
    else if (page.lane != int'(record[5:4])) fail($sformatf("records of page %0d come from lanes %0d and %0d", seq, page.lane, record[5:4]));
    page.got.push_back(record & ~LANE_MASK);
    if (page.got.size() > PAGE_BYTES) fail($sformatf("page %0d has too many records", seq));
    if (record[3:0] == KIND_PAGE_END) finish_page(page);
  endfunction

  function automatic bit records_equal(ref record_t one [$], ref record_t two [$]);
    if (one.size() != two.size()) return 0;
    foreach (one[i]) if (one[i] != two[i]) return 0;
    return 1;
  endfunction

  function automatic void finish_page(page_entry page);
    if (!page.closed) fail($sformatf("page-end record for page %0d, which has not closed", page.seq));
    if (!records_equal(page.got, page.expected[0])) begin
      if (page.candidates > 1 && records_equal(page.got, page.expected[1]))
        fail($sformatf("page %0d opened at %0.1f ns, %0d cycles after the write of a commit, and ran the %s configuration",
                       page.seq, edge_time(page.open_cycle), page.open_cycle - commit_cycle[page.cfg_id[1] > page.cfg_id[0] ? page.cfg_id[1] : page.cfg_id[0]],
                       page.cfg_id[1] > page.cfg_id[0] ? "new" : "old"));
      report_mismatch(page);
      fail($sformatf("records of page %0d differ from the model", page.seq));
    end
    // Pages go to the lanes in sequence order, and each lane ends its pages in that order
    if (lane_last_seq.exists(page.lane) && lane_last_seq[page.lane] > int'(page.seq))
      fail($sformatf("lane %0d ended page %0d after page %0d", page.lane, page.seq, lane_last_seq[page.lane]));
    lane_last_seq[page.lane] = page.seq;
    expected_count[CNT_PAGES_DONE]++;
    expected_count[CNT_TUPLES]    += page.counts[0].tuples;
    expected_count[CNT_MATCHES]   += page.counts[0].matched;
    expected_count[CNT_REPLAYS]   += page.counts[0].replays;
    expected_count[CNT_MALFORMED] += page.counts[0].malformed;
    expected_count[CNT_LP_SKIPPED]+= page.counts[0].skipped;
    expected_count[CNT_LP_BAD]    += page.counts[0].bad;
    page_ends_seen++;
    lane_of[page.seq] = page.lane;
    end_cycle_of[page.seq] = cycle;
    gap_of[page.seq] = page.longest_gap;
    if (cycle >= window_start && cycle < window_end) window_pages++;
    pages.delete(page.seq);
  endfunction

  function automatic void report_mismatch(page_entry page);
    int shown = 0;
    note($sformatf("page %0d: %0d records received, %0d expected", page.seq, page.got.size(), page.expected[0].size()));
    for (int i = 0; i < page.got.size() || i < page.expected[0].size(); i++) begin
      string got_text = i < page.got.size() ? record_text(page.got[i]) : "none";
      string expected_text = i < page.expected[0].size() ? record_text(page.expected[0][i]) : "none";
      if (got_text != expected_text && shown < 6) begin
        note($sformatf("  record %0d: received %s", i, got_text));
        note($sformatf("  record %0d: expected %s", i, expected_text));
        shown++;
      end
    end
  endfunction

  // RESET EFFECTS
  function automatic void core_reset_effect();
    pages.delete();
    open_page = null;
    next_seq = 0;
    configured = 0;
    commit_pending = 0;
    commit_requested = 0;
    lane_of.delete();
    end_cycle_of.delete();
    gap_of.delete();
    lane_last_seq.delete();
    res_hold = 0;
    foreach (expected_count[i]) expected_count[i] = 0;
  endfunction

  // A commit counts from its write handshake, because pages opened after it may already run
  // the new configuration. A refused one is taken back when its response arrives.
  function automatic void commit_handshake(bit core_in);
    commit_tentative = 0;
    if (!core_in || commit_pending) return;
    commit_pending = 1;
    commit_requested = 1;
    commit_tentative = 1;
    pending_cfg = config_from_programmed();
    pending_id = ++config_count;
    commit_cycle[pending_id] = cycle;
  endfunction

  function automatic void axi_reset_effect();
    foreach (programmed[i]) programmed[i] = 0;
    // A commit not yet copied is cancelled. Tests reset here only while the commit is held.
    commit_pending = 0;
    b_hold = 0;
    r_hold = 0;
    writes_open = 0;
    reads_open = 0;
    read_wait = 0;
  endfunction

  // AXI MONITOR
  function automatic void axi_edge(bit axi_in, bit core_in);
    if (!axi_in) return;
    if (s_axi_awready !== s_axi_wready) fail("awready and wready are not raised together");
    if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready)) fail("a write address or data transfer completed alone");

    if (b_hold && !(s_axi_bvalid && s_axi_bresp == b_held)) fail("bvalid or bresp changed before bready");
    if (r_hold && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held)) fail("rvalid, rresp or rdata changed before rready");
    b_hold = s_axi_bvalid && !s_axi_bready;
    b_held = s_axi_bresp;
    r_hold = s_axi_rvalid && !s_axi_rready;
    r_held = {s_axi_rresp, s_axi_rdata};

    if (s_axi_bvalid && writes_open == 0) fail("bvalid without a write waiting for its response");
    if (s_axi_rvalid && reads_open == 0) fail("rvalid without a read waiting for its data");
    if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR) fail($sformatf("bresp %0d", s_axi_bresp));
    if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR) fail($sformatf("rresp %0d", s_axi_rresp));
    if (read_wait == 1 && !s_axi_rvalid) fail("rvalid did not follow in the axi_clk cycle after the read address");
    read_wait = 0;

    if (s_axi_awvalid && s_axi_awready) begin
      aw_fire = 1;
      aw_fire_cycle = cycle;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_fire = 1;
      writes_open++;
      if ((s_axi_awaddr & 12'hffc) == REG_COMMIT && s_axi_wdata[0] && s_axi_wstrb[0]) commit_handshake(core_in);
    end
    if (s_axi_bvalid && s_axi_bready) begin
      b_fire = 1;
      b_resp_seen = s_axi_bresp;
      writes_open--;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_fire = 1;
      ar_fire_cycle = cycle;
      reads_open++;
      read_wait = 1;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      r_fire = 1;
      r_resp_seen = s_axi_rresp;
      r_data_seen = s_axi_rdata;
      reads_open--;
    end
  endfunction

  // PAGE PORT DRIVER
  // Words change half a cycle after the edge, and each stays until it is taken
  always @(negedge clk) begin
    if (pg_taken) begin
      pg_taken = 0;
      if (pg_queue.size() > 0) void'(pg_queue.pop_front());
      pg_valid = 0;
    end
    if (!pg_valid) begin
      if (pg_queue.size() > 0 && !pg_pause && !in_refresh() && !page_gap()) begin
        pg_valid = 1;
        {pg_first, pg_last, pg_data} = pg_queue[0];
      end else begin
        idle_page_port();
      end
    end
  end

  function automatic bit page_gap();
    return pg_gap_percent > 0 && pg_rng != null && pg_rng.below(100) < pg_gap_percent;
  endfunction

  function automatic bit in_refresh();
    return refresh_on && cycle % 3900 >= 3500;
  endfunction

  // Idle page inputs carry noise, which must be ignored without pg_valid
  function automatic void idle_page_port();
    pg_valid = 0;
    if (pg_rng != null) begin
      pg_first = pg_rng.chance(1, 4);
      pg_last = pg_rng.chance(1, 4);
      pg_data = {8{pg_rng.next()}};
    end else begin
      pg_first = 0;
      pg_last = 0;
    end
  endfunction

  // RESULT PORT DRIVER
  always @(negedge clk) begin
    case (dma_mode)
      DMA_RANDOM: res_ready = dma_rng.below(100) < dma_ready_percent;
      DMA_STALLS: begin
        if (dma_run <= 0) begin
          res_ready = !res_ready;
          dma_run = res_ready ? dma_rng.range(50, 800) : dma_rng.range(200, 3000);
        end
        dma_run--;
      end
      default: res_ready = 1;
    endcase
  end

  // PAGE PORT TASKS
  // Queue the page in the builder
  task automatic queue_page();
    for (int w = 0; w < PAGE_WORDS; w++) pg_queue.push_back({w == 0, w == PAGE_WORDS - 1, builder.word(w)});
  endtask

  task automatic queue_word(bit first, bit last, bit [255:0] data);
    pg_queue.push_back({first, last, data});
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_queue_below(int words);
    longint start = cycle;
    while (pg_queue.size() >= words) begin
      @(negedge clk);
      if (cycle - start > 100000) fail("page words not taken for 100000 cycles");
    end
  endtask

  // AXI MASTER
  // The master's clock is the interconnect clock derived from axi_clken. It changes its
  // outputs half a clk cycle after each interconnect rising edge.
  task automatic axi_step();
    do @(negedge clk); while (!after_axi_rise);
  endtask

  // One process serves each channel. Verilator inlines a task at every call, and a
  // request queue keeps the compiled bench small.
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        must;
    bit        raw;
  } axi_request_t;

  typedef struct {
    int        response;
    bit [31:0] data;
    longint    handshake;
  } axi_result_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  axi_result_t  write_results [int];
  axi_result_t  read_results [int];
  int           writes_issued = 0;
  int           writes_done = 0;
  int           reads_issued = 0;
  int           reads_done = 0;

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output int response, output longint handshake);
    int resets = axi_resets;
    int w_delay = axi_random && axi_rng.chance(1, 4) ? axi_rng.range(1, 3) : 0;
    bit aw_done = 0;
    bit w_done = 0;
    response = ABORTED;
    handshake = -1;
    axi_step();
    while (!s_axi_aresetn) axi_step();
    resets = axi_resets;
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = w_delay == 0;
    s_axi_bready = !axi_random || axi_rng.chance(1, 2);
    for (int steps = 0; ; steps++) begin
      axi_step();
      if (axi_resets != resets || !s_axi_aresetn) break;
      if (steps > 2000) fail($sformatf("write to %h: no response after 2000 axi_clk cycles", address));
      if (aw_fire) begin
        aw_done = 1;
        aw_fire = 0;
        s_axi_awvalid = 0;
        handshake = aw_fire_cycle;
      end
      if (w_fire) begin
        w_done = 1;
        w_fire = 0;
        s_axi_wvalid = 0;
      end
      if (!w_done && !s_axi_wvalid) begin
        w_delay--;
        if (w_delay <= 0) s_axi_wvalid = 1;
      end
      if (b_fire) begin
        b_fire = 0;
        response = b_resp_seen;
        break;
      end
      if (aw_done && w_done) s_axi_bready = !axi_random || axi_rng.chance(2, 3);
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    if (axi_random) begin
      s_axi_awaddr = 12'(axi_rng.next());
      s_axi_wdata = axi_rng.next();
    end
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output int response,
                          output longint handshake);
    int resets;
    response = ABORTED;
    handshake = -1;
    data = 0;
    axi_step();
    while (!s_axi_aresetn) axi_step();
    resets = axi_resets;
    ar_fire = 0;
    r_fire = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = !axi_random || axi_rng.chance(1, 2);
    for (int steps = 0; ; steps++) begin
      axi_step();
      if (axi_resets != resets || !s_axi_aresetn) break;
      if (steps > 2000) fail($sformatf("read of %h: no response after 2000 axi_clk cycles", address));
      if (ar_fire) begin
        ar_fire = 0;
        s_axi_arvalid = 0;
        handshake = ar_fire_cycle;
      end
      if (r_fire) begin
        r_fire = 0;
        response = r_resp_seen;
        data = r_data_seen;
        break;
      end
      if (handshake >= 0) s_axi_rready = !axi_random || axi_rng.chance(2, 3);
    end
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    if (axi_random) s_axi_araddr = 12'(axi_rng.next());
  endtask

  always @(negedge s_axi_aresetn) axi_resets++;

  // REGISTER ACCESS WITH EXPECTED RESPONSES
  function automatic bit is_programmed(bit [11:0] address);
    return register_mask(int'(address)) != 0;
  endfunction

  function automatic bit is_counter(bit [11:0] address);
    return address >= REG_COUNT && address < REG_COUNT + 8 * COUNTERS;
  endfunction

  function automatic bit is_defined(bit [11:0] address);
    return address == REG_ID || address == REG_STATUS || is_programmed(address) || address == REG_COMMIT || is_counter(address);
  endfunction

  function automatic bit is_core_side(bit [11:0] address);
    return address == REG_COMMIT || is_counter(address);
  endfunction

  // State of the core reset (0 out, 1 in) for an AXI handshake at an edge, as the core
  // reset synchronizer output holds it just before that edge. A handshake at the third edge
  // after rst_n falls is the first in reset, one at the second edge after it rises the last.
  function automatic int core_reset_at(longint handshake_cycle);
    int state = core_sync2 ? 0 : 1;
    for (int i = core_changes.size() - 1; i >= 0 && core_changes[i] >= handshake_cycle; i--)
      state = core_states[i] ? 0 : 1;
    return state;
  endfunction

  function automatic int expected_write(bit [11:0] address, bit [31:0] data, longint handshake_cycle, bit was_pending);
    int in_reset = core_reset_at(handshake_cycle);
    if (!is_defined(address) || address == REG_ID || address == REG_STATUS || is_counter(address)) return ALLOW_SLVERR;
    if (is_programmed(address)) return was_pending ? (commit_held() ? ALLOW_SLVERR : ALLOW_EITHER) : ALLOW_OKAY;
    if (in_reset == 1) return ALLOW_SLVERR;
    if (data[0] && was_pending) return commit_held() ? ALLOW_SLVERR : ALLOW_EITHER;
    return ALLOW_OKAY;
  endfunction

  // A commit cannot finish while a page is open at the ingest and the buffer manager holds back
  function automatic bit commit_held();
    return open_page != null && pg_pause;
  endfunction

  function automatic string response_text(int response);
    return response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : response == ABORTED ? "no response" : $sformatf("%0d", response);
  endfunction

  function automatic bit response_allowed(int response, int allowed);
    return response == OKAY && allowed[0] || response == SLVERR && allowed[1];
  endfunction

  function automatic config_t config_from_programmed();
    config_t cfg = empty_config();
    cfg.prefix = programmed[REG_PREFIX >> 2];
    foreach (cfg.explen[j]) cfg.explen[j] = programmed[(REG_EXPLEN >> 2) + j];
    cfg.field_a = programmed[REG_FIELD_A >> 2];
    cfg.const_a = {programmed[REG_CONST_A_HI >> 2], programmed[REG_CONST_A_LO >> 2]};
    cfg.field_b = programmed[REG_FIELD_B >> 2];
    cfg.const_b = {programmed[REG_CONST_B_HI >> 2], programmed[REG_CONST_B_LO >> 2]};
    return cfg;
  endfunction

  // Check a write's response and apply it to what the bench knows
  function automatic void write_done(axi_request_t request, axi_result_t result, bit was_pending, int resets);
    bit [11:0] word_address = request.address & 12'hffc;
    int allowed;
    if (result.response == ABORTED) begin
      if (axi_resets == resets) fail($sformatf("write to %h had no response", request.address));
      return;
    end
    allowed = expected_write(word_address, request.data, result.handshake, was_pending);
    if (request.must != 0) allowed &= request.must;
    if (!response_allowed(result.response, allowed))
      fail($sformatf("write of %h to %h answered %s", request.data, request.address, response_text(result.response)));
    if (word_address == REG_COMMIT && request.data[0] && result.response != OKAY && commit_tentative) begin
      commit_pending = 0;
      commit_requested = configured;
    end
    commit_tentative = 0;
    if (result.response == OKAY && is_programmed(word_address)) begin
      bit [31:0] bytes_on = {{8{request.strobe[3]}}, {8{request.strobe[2]}}, {8{request.strobe[1]}}, {8{request.strobe[0]}}};
      programmed[word_address >> 2] = (programmed[word_address >> 2] & ~bytes_on | request.data & bytes_on) & register_mask(word_address);
    end
  endfunction

  // Check a read's response and data against what the bench knows
  function automatic void read_done(axi_request_t request, axi_result_t result, int resets);
    bit [11:0] word_address = request.address & 12'hffc;
    int in_reset;
    if (result.response == ABORTED) begin
      if (axi_resets == resets) fail($sformatf("read of %h had no response", request.address));
      return;
    end
    in_reset = core_reset_at(result.handshake);
    if (!is_defined(word_address)) begin
      if (result.response != SLVERR)
        fail($sformatf("read of undefined address %h answered %s", request.address, response_text(result.response)));
      return;
    end
    if (is_core_side(word_address) && in_reset == 1 && result.response != SLVERR)
      fail($sformatf("read of core-side %h during the core reset answered %s", request.address, response_text(result.response)));
    if ((!is_core_side(word_address) || in_reset == 0) && result.response != OKAY)
      fail($sformatf("read of %h answered %s", request.address, response_text(result.response)));
    if (result.response != OKAY) return;
    if (word_address == REG_ID && result.data != ID_VALUE) fail($sformatf("ID reads %h", result.data));
    if (word_address == REG_COMMIT && result.data != 0) fail($sformatf("COMMIT reads %h", result.data));
    if (is_programmed(word_address) && result.data != programmed[word_address >> 2])
      fail($sformatf("register %h reads %h, programmed %h", request.address, result.data, programmed[word_address >> 2]));
    if (word_address == REG_STATUS) check_status(result.data, result.handshake);
  endfunction

  function automatic void check_status(bit [31:0] status, longint handshake_cycle);
    int in_reset = core_reset_at(handshake_cycle);
    if (status[31:4] != 0) fail($sformatf("STATUS reads %h", status));
    if (status[0] != (in_reset == 1)) fail($sformatf("STATUS reads %h while the core reset is %0d", status, in_reset));
    if (in_reset == 1 && status[3:1] != 0) fail($sformatf("STATUS reads %h during the core reset", status));
    // What the bench knows of the configuration is from after any later reset edge
    if (core_changes.size() > 0 && core_changes[$] >= handshake_cycle) return;
    if (in_reset == 0 && commit_pending && commit_held() && !status[2]) fail($sformatf("STATUS reads %h, commit busy expected", status));
    if (in_reset == 0 && !commit_pending && status[2]) fail($sformatf("STATUS reads %h with no commit", status));
    if (in_reset == 0 && !commit_pending && status[1] != configured)
      fail($sformatf("STATUS reads %h, configured expected %0d", status, configured));
  endfunction

  initial begin : write_service
    axi_request_t request;
    axi_result_t result;
    bit was_pending;
    int resets;
    forever begin
      wait (write_requests.size() > 0);
      request = write_requests.pop_front();
      was_pending = commit_pending;
      resets = axi_resets;
      axi_write(request.address, request.data, request.strobe, result.response, result.handshake);
      if (!request.raw) write_done(request, result, was_pending, resets);
      write_results[writes_done] = result;
      writes_done++;
    end
  end

  initial begin : read_service
    axi_request_t request;
    axi_result_t result;
    int resets;
    forever begin
      wait (read_requests.size() > 0);
      request = read_requests.pop_front();
      resets = axi_resets;
      axi_read(request.address, result.data, result.response, result.handshake);
      if (!request.raw) read_done(request, result, resets);
      read_results[reads_done] = result;
      reads_done++;
    end
  end

  task automatic write_request(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                               input int must, input bit raw, output axi_result_t result);
    int ticket = writes_issued++;
    write_requests.push_back('{address, data, strobe, must, raw});
    wait (writes_done > ticket);
    result = write_results[ticket];
    write_results.delete(ticket);
  endtask

  task automatic read_request(input bit [11:0] address, input bit raw, output axi_result_t result);
    int ticket = reads_issued++;
    read_requests.push_back('{address, 0, 0, 0, raw});
    wait (reads_done > ticket);
    result = read_results[ticket];
    read_results.delete(ticket);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int must, output int response);
    axi_result_t result;
    write_request(address, data, strobe, must, 0, result);
    response = result.response;
  endtask

  task automatic write_ok(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    axi_result_t result;
    write_request(address, data, strobe, ALLOW_OKAY, 0, result);
  endtask

  task automatic write_refused(bit [11:0] address, bit [31:0] data);
    axi_result_t result;
    write_request(address, data, 4'hf, ALLOW_SLVERR, 0, result);
  endtask

  task automatic read_value(input bit [11:0] address, output bit [31:0] data);
    axi_result_t result;
    read_request(address, 0, result);
    if (result.response != OKAY) fail($sformatf("read of %h answered %s", address, response_text(result.response)));
    data = result.data;
  endtask

  task automatic read_check(bit [11:0] address);
    axi_result_t result;
    read_request(address, 0, result);
  endtask

  // COMPOSITE STEPS
  // Served by one process, as the AXI channels are
  typedef enum {
    OP_PROGRAM,
    OP_COMMIT_START,
    OP_COMMIT_FINISH,
    OP_CHECK_COUNTERS,
    OP_DRAIN,
    OP_IDLE_STATUS
  } op_kind_t;

  typedef struct {
    op_kind_t kind;
    config_t  cfg;
    int       limit;
  } op_request_t;

  op_request_t op_requests [$];
  int          ops_issued = 0;
  int          ops_done = 0;

  task automatic run_op(op_kind_t kind, config_t cfg, int limit);
    int ticket = ops_issued++;
    op_requests.push_back('{kind, cfg, limit});
    wait (ops_done > ticket);
  endtask

  task automatic program_config(config_t cfg);
    run_op(OP_PROGRAM, cfg, 0);
  endtask

  task automatic commit_start();
    run_op(OP_COMMIT_START, active_cfg, 0);
  endtask

  task automatic commit_finish();
    run_op(OP_COMMIT_FINISH, active_cfg, 80000);
  endtask

  task automatic commit_and_wait();
    commit_start();
    commit_finish();
  endtask

  task automatic configure(config_t cfg);
    program_config(cfg);
    commit_and_wait();
  endtask

  task automatic check_counters();
    run_op(OP_CHECK_COUNTERS, active_cfg, 0);
  endtask

  // Every page sent has its page-end record and the ports are quiet
  task automatic drain(int limit = 60000);
    run_op(OP_DRAIN, active_cfg, limit);
  endtask

  task automatic check_idle_status();
    run_op(OP_IDLE_STATUS, active_cfg, 0);
  endtask

  initial begin : op_service
    op_request_t op;
    axi_result_t result;
    bit [31:0] data;
    bit [31:0] high;
    longint value;
    longint start;
    forever begin
      wait (op_requests.size() > 0);
      op = op_requests.pop_front();
      start = cycle;
      case (op.kind)
        OP_PROGRAM: begin
          write_request(REG_PREFIX, op.cfg.prefix, 4'hf, ALLOW_OKAY, 0, result);
          for (int j = 0; j < 8; j++) write_request(REG_EXPLEN + 12'(4 * j), op.cfg.explen[j], 4'hf, ALLOW_OKAY, 0, result);
          write_request(REG_FIELD_A, op.cfg.field_a, 4'hf, ALLOW_OKAY, 0, result);
          write_request(REG_CONST_A_LO, op.cfg.const_a[31:0], 4'hf, ALLOW_OKAY, 0, result);
          write_request(REG_CONST_A_HI, op.cfg.const_a[63:32], 4'hf, ALLOW_OKAY, 0, result);
          write_request(REG_FIELD_B, op.cfg.field_b, 4'hf, ALLOW_OKAY, 0, result);
          write_request(REG_CONST_B_LO, op.cfg.const_b[31:0], 4'hf, ALLOW_OKAY, 0, result);
          write_request(REG_CONST_B_HI, op.cfg.const_b[63:32], 4'hf, ALLOW_OKAY, 0, result);
          for (int address = REG_PREFIX; address <= REG_CONST_B_HI; address += 4)
            if (is_programmed(12'(address))) read_request(12'(address), 0, result);
        end
        OP_COMMIT_START: write_request(REG_COMMIT, 1, 4'hf, ALLOW_OKAY, 0, result);
        // Poll STATUS until the commit has been copied
        OP_COMMIT_FINISH: begin
          do begin
            read_request(REG_STATUS, 0, result);
            if (result.response != OKAY) fail($sformatf("STATUS read answered %s", response_text(result.response)));
            if (cycle - start > op.limit) fail("the commit did not finish");
          end while (result.data[2]);
          if (!result.data[1]) fail($sformatf("STATUS reads %h after a commit", result.data));
          active_cfg = pending_cfg;
          active_id = pending_id;
          configured = 1;
          commit_pending = 0;
        end
        OP_CHECK_COUNTERS: begin
          for (int i = 0; i < COUNTERS; i++) begin
            read_request(REG_COUNT + 12'(8 * i), 0, result);
            data = result.data;
            read_request(REG_COUNT + 12'(8 * i + 4), 0, result);
            high = result.data;
            value = {high[15:0], data};
            if (high[31:16] != 0) fail($sformatf("COUNT_HI[%0d] reads %h", i, high));
            if (value != expected_count[i])
              fail($sformatf("counter %0d reads %0d, expected %0d", i, value, expected_count[i]));
          end
        end
        OP_DRAIN: begin
          while (pg_queue.size() > 0 || pg_valid || pages.num() > 0) begin
            @(negedge clk);
            if (cycle - start > op.limit)
              fail($sformatf("drain: %0d words queued and %0d pages without a page-end record after %0d cycles",
                             pg_queue.size(), pages.num(), op.limit));
          end
          repeat (20) @(negedge clk);
          if (res_valid) fail("res_valid is high after every page has ended");
          if (pages.num() > 0) fail("a page started while draining");
        end
        OP_IDLE_STATUS: begin
          read_request(REG_STATUS, 0, result);
          if (result.data[3:0] != 4'b1010) fail($sformatf("STATUS reads %h when idle and configured", result.data));
        end
        default: ;
      endcase
      ops_done++;
    end
  end

  // RESET DRIVERS
  // Wait for a point a fraction of a cycle after a clk edge that is, or is not, an interconnect edge
  task automatic wait_phase(bit axi_phase, real fraction);
    do @(posedge clk); while (after_axi_rise != axi_phase);
    #(period_ns * fraction);
  endtask

  task automatic hold_cycles(int count, real fraction);
    repeat (count) @(posedge clk);
    #(period_ns * fraction);
  endtask

  // BRING-UP
  task automatic power_on();
    rst_n = 0;
    s_axi_aresetn = 0;
    repeat (10) @(posedge clk);
    judging = 1;
    last_progress = cycle;
    hold_cycles(12, 0.35);
    rst_n = 1;
    #(period_ns * 0.2);
    s_axi_aresetn = 1;
  endtask

  `include "tests/cases/boundary_pages.svh"
  `include "tests/cases/replay_cases.svh"
  `include "tests/cases/framing_cases.svh"
  `include "tests/cases/protocol_cases.svh"
  `include "tb/pse_tb_tests.svh"

  // WATCHDOG
  real watchdog_ns = 2.0e5;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tuple_bytes=%d", tuple_bytes));
    void'($value$plusargs("periods=%d", refresh_periods));
    generator = new(seed);
    rng = generator.rng;
    pg_rng = new(seed + 101);
    dma_rng = new(seed + 202);
    axi_rng = new(seed + 303);
    builder = new;
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
    power_on();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "boundary":     test_boundary();
      "replay":       test_replay();
      "commit":       test_commit();
      "reset":        test_reset();
      "framing":      test_framing();
      "random":       test_random();
      "protocol":     test_protocol();
      "cursor_rate":  test_cursor_rate();
      "two_window":   test_two_window();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (pages.num() != 0 || open_page != null) fail("pages without a page-end record at the end");
    $display("%0d pages ended, %0d records checked, %0d pg_ stall and %0d res_ stall cycles since the last core reset",
             page_ends_seen, records_seen, expected_count[CNT_PG_STALL], expected_count[CNT_RES_STALL]);
    completed = 1;
    $finish;
  end

endmodule
