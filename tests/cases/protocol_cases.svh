typedef enum {
  STEP_GOOD_PAGE,       // a page of value tuples, argument the number of tuples
  STEP_BAD_HEADER,      // a page whose pd_lower is out of range
  STEP_FRAMING,         // argument 0: 64 words closed by the next page, else that many words ending in pg_last
  STEP_COMMIT,          // program the other configuration, write COMMIT and go on without waiting
  STEP_COMMIT_WAIT,     // wait until the commit has been copied
  STEP_RESULTS_STOP,    // host DMA stops taking records
  STEP_RESULTS_GO,      // host DMA takes every record
  STEP_IDLE,            // argument clk cycles
  STEP_WAIT_QUEUE,      // until every queued word has been taken
  STEP_CORE_RESET,      // 16 clk cycles, then a commit
  STEP_AXI_RESET,       // 16 clk cycles
  STEP_PROGRAM,         // program the other configuration
  STEP_COMMIT_NOW,      // write COMMIT and go on without waiting
  STEP_CONFIGURE,       // program and commit a case configuration, argument its number or -1 for random
  STEP_PAGE,            // a case page, argument its number
  STEP_DRAIN,           // until every page sent has its page-end record
  STEP_COMMIT_ENDED,    // every page opened before the last commit ended before its copy was seen
  STEP_LANE_PAGE,       // argument 0: a page that ends at once, 1: a page that holds its lane slot
  STEP_CHECK_LANES,     // the lane-page pages went to the lanes that the rotation rule gives
  STEP_REPORT_GAP,      // longest gap between records of the last case page
  STEP_ALIGN_LANE       // pages that end at once, one at a time, until one ends on lane argument
} step_kind_t;

typedef struct {
  step_kind_t kind;
  int         argument;
} step_t;

// CASE CONFIGURATIONS
localparam int CFG_ALL_TRUE     = 0;   // neither field read, every tuple matches
localparam int CFG_TWO_WINDOWS  = 1;   // expected lengths 4, 40 and 4, field A on variable field 2
localparam int CFG_SHORT        = 2;   // expected lengths 4, 4 and 4, field A on variable field 2
localparam int CFG_FIRST_ONLY   = 3;   // variable field 0 alone, no fixed field
localparam int CFG_FIFTH        = 4;   // variable fields 4 and 2, no fixed field
localparam int CFG_SLOW         = 5;   // eight headers a window apart, every tuple replayed
localparam int CFG_BACK_WINDOW  = 6;   // header 2 in the window of field A, headers 0 and 1 before it
localparam int CFG_SPLIT_WINDOW = 7;   // header 1 in the window of field A, header 0 in another

function automatic config_t case_config(int id);
  config_t cfg = empty_config();
  case (id)
    CFG_ALL_TRUE: begin
      cfg.prefix = 12;
      cfg.explen[0] = 5;
      cfg.field_a = field_descriptor(1, 1, 3, 1, 0, OP_TRUE);
      cfg.field_b = field_descriptor(0, 4, 0, 0, 2, OP_TRUE);
      cfg.const_a = 64'h55;
    end
    CFG_TWO_WINDOWS: begin
      cfg.prefix = 8;
      cfg.explen[0] = 4;
      cfg.explen[1] = 40;
      cfg.explen[2] = 4;
      cfg.field_a = field_descriptor(1, 1, 2, 0, 0, OP_NE);
      cfg.const_a = 64'h7;
      cfg.field_b = field_descriptor(0, 1, 0, 0, 0, OP_TRUE);
    end
    CFG_SHORT: begin
      cfg.prefix = 8;
      cfg.explen[0] = 4;
      cfg.explen[1] = 4;
      cfg.explen[2] = 4;
      cfg.field_a = field_descriptor(1, 1, 2, 0, 0, OP_GE);
      cfg.const_a = 0;
      cfg.field_b = field_descriptor(0, 1, 0, 0, 0, OP_TRUE);
    end
    CFG_FIRST_ONLY: begin
      cfg.prefix = 6;
      cfg.explen[0] = 3;
      cfg.explen[1] = 2;
      cfg.field_a = field_descriptor(1, 1, 0, 1, 0, OP_NE);
      cfg.const_a = 64'h1;
      cfg.field_b = field_descriptor(1, 1, 1, 0, 0, OP_FALSE);
      cfg.prefix[8] = 1;
    end
    CFG_FIFTH: begin
      cfg.prefix = 32'h100 | 4;
      cfg.explen[0] = 2;
      cfg.explen[1] = 0;
      cfg.explen[2] = 5;
      cfg.explen[3] = 1;
      cfg.explen[4] = 3;
      cfg.field_a = field_descriptor(1, 1, 4, 1, 0, OP_LT);
      cfg.const_a = 64'h10;
      cfg.field_b = field_descriptor(1, 1, 2, 0, 0, OP_GT);
      cfg.const_b = 64'h8000_0000;
    end
    CFG_BACK_WINDOW: begin
      cfg.prefix = 8;
      cfg.explen[0] = 4;
      cfg.explen[1] = 36;
      cfg.explen[2] = 100;
      cfg.explen[3] = 8;
      cfg.field_a = field_descriptor(0, 4, 0, 0, 48, OP_NE);
      cfg.const_a = 0;
      cfg.field_b = field_descriptor(1, 1, 3, 0, 0, OP_GE);
      cfg.const_b = 0;
    end
    CFG_SPLIT_WINDOW: begin
      cfg.prefix = 8;
      cfg.explen[0] = 40;
      cfg.explen[1] = 100;
      cfg.explen[2] = 8;
      cfg.field_a = field_descriptor(0, 4, 0, 0, 48, OP_NE);
      cfg.const_a = 0;
      cfg.field_b = field_descriptor(1, 1, 2, 1, 0, OP_GE);
      cfg.const_b = 0;
    end
    default: begin
      cfg.prefix = 8;
      foreach (cfg.explen[j]) cfg.explen[j] = 30;
      cfg.field_a = field_descriptor(1, 1, 7, 0, 0, OP_EQ);
      cfg.const_a = 64'h1234_5678;
      cfg.field_b = field_descriptor(0, 1, 0, 0, 0, OP_TRUE);
    end
  endcase
  return cfg;
endfunction

// CASE PAGES
localparam int PAGE_MATCH_ALL      = 0;   // 300 tuples for CFG_ALL_TRUE, so 300 match records
localparam int PAGE_TWO_WINDOWS    = 1;   // C1: shifted and predicted tuples needing two windows
localparam int PAGE_MALFORMED      = 2;   // C2: malformed tuples between matching ones
localparam int PAGE_ENDS_SHIFTED   = 3;   // C3: last tuple mispredicted
localparam int PAGE_STARTS_SHIFTED = 4;   // C3: mispredicted and malformed tuples first
localparam int PAGE_OLDEST_SHIFTED = 5;   // C4: every tuple two windows, the first mispredicted
localparam int PAGE_LONG_REPLAY    = 6;   // C5: a long replay ahead of 20 short tuples
localparam int PAGE_TWO_REPLAYS    = 7;   // W1: the first tuple needs two replay reads
localparam int PAGE_SLOW           = 8;   // 450 replayed tuples for CFG_SLOW
localparam int PAGE_EMPTY          = 9;   // good header, no line pointer
localparam int PAGE_BACK_WINDOW    = 10;  // 500 tuples of CFG_BACK_WINDOW, 8 of them distinct
localparam int PAGE_SPLIT_WINDOW   = 11;  // 500 tuples of CFG_SPLIT_WINDOW, some cut before header 2
localparam int PAGE_NO_TUPLES      = 12;  // 600 to 1018 line pointers, all skipped or out of bounds
localparam int PAGE_PREDICTED_RUN  = 13;  // 60 predicted tuples for CFG_SLOW
localparam int PAGE_ONE_REPLAY     = 14;  // one replayed tuple for CFG_SLOW

// A tuple of a prefix and variable fields of the given lengths. The data of field valued
// starts with value, and every other byte is random.
function automatic bytes_t fields_tuple(pse_random rng, int prefix_len, int lengths [$], int valued, bit [63:0] value);
  bytes_t tuple;
  for (int i = 0; i < prefix_len; i++) tuple.push_back(8'(rng.next()));
  foreach (lengths[j]) begin
    put_le(tuple, 64'(lengths[j]), 2);
    for (int i = 0; i < lengths[j]; i++)
      tuple.push_back(j == valued && i < 8 ? value[8 * i +: 8] : 8'(rng.next()));
  end
  return tuple;
endfunction

// Field 2 of CFG_TWO_WINDOWS, 7 (no match) one time in four
function automatic bit [63:0] two_window_value(pse_random rng);
  return rng.chance(1, 4) ? 64'h7 : 64'(rng.below(1000));
endfunction

function automatic bytes_t two_window_tuple(pse_random rng, bit shifted);
  return fields_tuple(rng, 8, '{shifted ? 10 : 4, 40, 4}, 2, two_window_value(rng));
endfunction

function automatic bytes_t short_tuple(pse_random rng, int length0);
  return fields_tuple(rng, 8, '{length0, 4, 4}, 2, 64'(rng.next()));
endfunction

function automatic void case_page(int id, page_builder page, pse_random rng);
  bytes_t tuple;
  page.start(rng, 0);
  case (id)
    PAGE_MATCH_ALL: begin
      // Tuples overlap, so that 300 fit in the space behind the line pointers
      for (int n = 0; n < 300; n++) begin
        int offset = 4096 - int'(rng.below(2000));
        int length = int'(rng.below(41));
        page.add_pointer(offset, length < 4096 - offset ? length : 4096 - offset, LP_NORMAL);
      end
      page.finish();
    end
    PAGE_TWO_WINDOWS: begin
      while (page.add_tuple(two_window_tuple(rng, rng.chance(1, 2)))) ;
      page.finish();
    end
    PAGE_MALFORMED: begin
      // lp_len 12 with header 0 of 100, so the replay finds header 1 past the tuple
      tuple = fields_tuple(rng, 8, '{100}, -1, 0);
      tuple = tuple[0 : 11];
      for (int n = 0; n < 40; n++) begin
        if (!page.add_tuple(tuple)) break;
        if (!page.add_tuple(two_window_tuple(rng, 0))) break;
      end
      page.finish();
    end
    PAGE_ENDS_SHIFTED: begin
      for (int n = 0; n < 30; n++) void'(page.add_tuple(two_window_tuple(rng, 0)));
      void'(page.add_tuple(two_window_tuple(rng, 1)));
      page.finish();
    end
    PAGE_STARTS_SHIFTED: begin
      void'(page.add_tuple(two_window_tuple(rng, 1)));
      tuple = two_window_tuple(rng, 1);
      void'(page.add_tuple(tuple[0 : 40]));
      tuple = fields_tuple(rng, 8, '{100}, -1, 0);
      void'(page.add_tuple(tuple[0 : 11]));
      for (int n = 0; n < 30; n++) void'(page.add_tuple(two_window_tuple(rng, 0)));
      page.finish();
    end
    PAGE_OLDEST_SHIFTED: begin
      void'(page.add_tuple(two_window_tuple(rng, 1)));
      while (page.add_tuple(two_window_tuple(rng, 0))) ;
      page.finish();
    end
    PAGE_LONG_REPLAY: begin
      void'(page.add_tuple(short_tuple(rng, 200)));
      for (int n = 0; n < 20; n++) void'(page.add_tuple(short_tuple(rng, 4)));
      page.finish();
    end
    PAGE_TWO_REPLAYS: begin
      tuple = fields_tuple(rng, 8, '{10, 40, 4}, 2, 64'h3);
      void'(page.add_tuple(tuple));
      for (int n = 0; n < 50; n++) void'(page.add_tuple(fields_tuple(rng, 8, '{4, 40, 4}, 2, 64'(rng.range(8, 1000)))));
      page.finish();
    end
    PAGE_SLOW: begin
      // Header 0 holds 31 where 30 is expected, so every header is read on its own
      tuple = fields_tuple(rng, 8, '{31, 30, 30, 30, 30, 30, 30, 30}, -1, 0);
      for (int n = 0; n < 450; n++) page.add_pointer(4096 - tuple.size(), tuple.size(), LP_NORMAL);
      page.put_bytes(4096 - tuple.size(), tuple);
      page.finish();
    end
    PAGE_BACK_WINDOW: begin
      for (int copy = 0; copy < 8; copy++)
        page.put_bytes(4096 - 164 * (copy + 1), fields_tuple(rng, 8, '{4, 36, 100, 8}, 3, 64'(rng.next())));
      for (int n = 0; n < 500; n++) page.add_pointer(4096 - 164 * (1 + rng.below(8)), 164, LP_NORMAL);
      page.finish();
    end
    PAGE_SPLIT_WINDOW: begin
      // A tuple cut to 153 bytes ends at header 2 without a new window, which changes the
      // buffer that the cursor's next tuple starts in
      for (int copy = 0; copy < 8; copy++)
        page.put_bytes(4096 - 164 * (copy + 1), fields_tuple(rng, 8, '{40, 100, 8}, 2, 64'(rng.next())));
      for (int n = 0; n < 500; n++)
        page.add_pointer(4096 - 164 * (1 + rng.below(8)), rng.chance(1, 4) ? 153 : 162, LP_NORMAL);
      page.finish();
    end
    PAGE_PREDICTED_RUN: begin
      tuple = fields_tuple(rng, 8, '{30, 30, 30, 30, 30, 30, 30, 30}, -1, 0);
      for (int n = 0; n < 60; n++) page.add_pointer(4096 - tuple.size(), tuple.size(), LP_NORMAL);
      page.put_bytes(4096 - tuple.size(), tuple);
      page.finish();
    end
    PAGE_ONE_REPLAY: begin
      tuple = fields_tuple(rng, 8, '{31, 30, 30, 30, 30, 30, 30, 30}, -1, 0);
      page.add_pointer(4096 - tuple.size(), tuple.size(), LP_NORMAL);
      page.put_bytes(4096 - tuple.size(), tuple);
      page.finish();
    end
    PAGE_NO_TUPLES: begin
      int count = rng.range(600, 1018);
      int pd_lower = 24 + 4 * count;
      for (int n = 0; n < count; n++) begin
        case (rng.below(4))
          0: page.add_pointer(rng.below(1 << 15), rng.below(1 << 15), LP_UNUSED);
          1: page.add_pointer(rng.below(4096), 0, LP_REDIRECT);
          2: page.add_pointer(rng.below(4096), rng.range(1, 64), LP_DEAD);
          default: page.add_pointer(rng.below(pd_lower), rng.below(64), LP_NORMAL);
        endcase
      end
      page.finish();
    end
    default: page.finish();
  endcase
endfunction

localparam int PROTOCOL_CASES = 21;

// Each case is a list of steps at the ports. Cases from the counterexamples of the slot
// protocol (S1 to S5) and the cursor pipeline (C1 to C5, W1) carry the trace's name.
function automatic void protocol_case(int index, ref step_t steps [$]);
  string plan = "SLSSLLSLLSLSL";
  steps.delete();
  case (index)
    // Both slots of every lane full while the result port is stopped, then a commit
    // that has to wait for the records still on their way to the merge
    0: begin
      steps.push_back('{STEP_RESULTS_STOP, 0});
      for (int i = 0; i < 12; i++) steps.push_back('{STEP_GOOD_PAGE, 120});
      steps.push_back('{STEP_IDLE, 400});
      steps.push_back('{STEP_COMMIT, 0});
      steps.push_back('{STEP_IDLE, 200});
      steps.push_back('{STEP_RESULTS_GO, 0});
      steps.push_back('{STEP_COMMIT_WAIT, 0});
      steps.push_back('{STEP_GOOD_PAGE, 8});
    end
    // Bad pages of both kinds between good ones, on every lane in turn
    1: begin
      for (int i = 0; i < 8; i++) begin
        steps.push_back('{STEP_BAD_HEADER, 0});
        steps.push_back('{STEP_FRAMING, 0});
        steps.push_back('{STEP_GOOD_PAGE, i * 16});
      end
    end
    // A commit while a bad page and a good one are on their way
    2: begin
      steps.push_back('{STEP_FRAMING, 0});
      steps.push_back('{STEP_GOOD_PAGE, 60});
      steps.push_back('{STEP_BAD_HEADER, 0});
      steps.push_back('{STEP_WAIT_QUEUE, 0});
      steps.push_back('{STEP_COMMIT, 0});
      steps.push_back('{STEP_GOOD_PAGE, 60});
      steps.push_back('{STEP_COMMIT_WAIT, 0});
      steps.push_back('{STEP_CORE_RESET, 0});
      steps.push_back('{STEP_GOOD_PAGE, 30});
      steps.push_back('{STEP_AXI_RESET, 0});
      steps.push_back('{STEP_GOOD_PAGE, 30});
    end
    // S1: the result buffer and the merge FIFOs full of match records, then two
    // framing-error pages to each lane and good pages behind them
    3: begin
      steps.push_back('{STEP_CONFIGURE, CFG_ALL_TRUE});
      steps.push_back('{STEP_RESULTS_STOP, 0});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_MATCH_ALL});
      steps.push_back('{STEP_IDLE, 3000});
      for (int i = 0; i < 8; i++) steps.push_back('{STEP_FRAMING, 6});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_GOOD_PAGE, 20});
      steps.push_back('{STEP_IDLE, 600});
      steps.push_back('{STEP_RESULTS_GO, 0});
    end
    // S2: framing-error pages alone, each lane empty when its next one arrives
    4: begin
      for (int i = 0; i < 8; i++) begin
        steps.push_back('{STEP_FRAMING, 6});
        steps.push_back('{STEP_WAIT_QUEUE, 0});
        steps.push_back('{STEP_IDLE, 300});
      end
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_GOOD_PAGE, 20});
    end
    // S3: a good page with many matches to each lane, at once followed by a
    // framing-error page to each lane
    5: begin
      steps.push_back('{STEP_CONFIGURE, CFG_ALL_TRUE});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_MATCH_ALL});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_FRAMING, 6});
    end
    // S4: COMMIT swept over the cycles around a framing-error page's page end
    6: begin
      for (int delay = 0; delay < 40; delay += 2) begin
        steps.push_back('{STEP_PROGRAM, 0});
        steps.push_back('{STEP_FRAMING, 6});
        steps.push_back('{STEP_WAIT_QUEUE, 0});
        steps.push_back('{STEP_IDLE, delay});
        steps.push_back('{STEP_COMMIT_NOW, 0});
        steps.push_back('{STEP_COMMIT_WAIT, 0});
        steps.push_back('{STEP_COMMIT_ENDED, 0});
      end
    end
    // S5: the page behind a commit waits on pg_valid with pg_first and is taken in the
    // first cycle that pg_ready rises. The commit falls at a new point of a page each time.
    7: begin
      for (int delay = 120; delay < 134; delay++) begin
        steps.push_back('{STEP_PROGRAM, 0});
        steps.push_back('{STEP_GOOD_PAGE, 30});
        steps.push_back('{STEP_GOOD_PAGE, 30});
        steps.push_back('{STEP_IDLE, delay});
        steps.push_back('{STEP_COMMIT_NOW, 0});
        steps.push_back('{STEP_GOOD_PAGE, 30});
        steps.push_back('{STEP_GOOD_PAGE, 30});
        steps.push_back('{STEP_COMMIT_WAIT, 0});
        steps.push_back('{STEP_DRAIN, 0});
      end
    end
    // C1: header 0 disagrees while the prediction needs two windows
    8: begin
      steps.push_back('{STEP_CONFIGURE, CFG_TWO_WINDOWS});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_TWO_WINDOWS});
    end
    // C2: malformed tuples whose second predicted window is still in flight
    9: begin
      steps.push_back('{STEP_CONFIGURE, CFG_TWO_WINDOWS});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_MALFORMED});
    end
    // C3: pages 0 and 4 of a stream share a lane, the first ending and the second
    // starting with mispredicted tuples
    10: begin
      steps.push_back('{STEP_CONFIGURE, CFG_TWO_WINDOWS});
      steps.push_back('{STEP_PAGE, PAGE_ENDS_SHIFTED});
      for (int i = 0; i < 3; i++) steps.push_back('{STEP_GOOD_PAGE, 40});
      steps.push_back('{STEP_PAGE, PAGE_STARTS_SHIFTED});
    end
    // C4: every tuple needs two windows and the oldest is mispredicted
    11: begin
      steps.push_back('{STEP_CONFIGURE, CFG_TWO_WINDOWS});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_OLDEST_SHIFTED});
    end
    // W1: two replay reads in the first tuple while the lane's other slot fills
    12: begin
      steps.push_back('{STEP_CONFIGURE, CFG_TWO_WINDOWS});
      steps.push_back('{STEP_PAGE, PAGE_TWO_REPLAYS});
      for (int i = 0; i < 3; i++) steps.push_back('{STEP_BAD_HEADER, 0});
      steps.push_back('{STEP_GOOD_PAGE, 40});
      steps.push_back('{STEP_DRAIN, 0});
      steps.push_back('{STEP_REPORT_GAP, 0});
    end
    // C5: a long replay at the head of the reorder buffer and 20 short tuples behind it
    13: begin
      steps.push_back('{STEP_CONFIGURE, CFG_SHORT});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_LONG_REPLAY});
    end
    // A walk of header 0 alone, and one of headers 0 to 4, with no fixed field
    14: begin
      steps.push_back('{STEP_CONFIGURE, CFG_FIRST_ONLY});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_GOOD_PAGE, 100});
      steps.push_back('{STEP_CONFIGURE, CFG_FIFTH});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_GOOD_PAGE, 100});
    end
    // Lane choice with some lanes full: pages that hold a slot (L) and pages that end at
    // once in an empty lane (S) make the rotation skip one, two and three lanes
    15: begin
      steps.push_back('{STEP_CONFIGURE, CFG_SLOW});
      steps.push_back('{STEP_RESULTS_GO, 0});
      for (int i = 0; i < plan.len(); i++) steps.push_back('{STEP_LANE_PAGE, plan[i] == "L"});
      steps.push_back('{STEP_CHECK_LANES, 0});
    end
    // Header 2 hits the window of field A while the window of header 0 is still on its
    // way, and header 3 needs a new one, so a window still wanted must not be replaced
    16: begin
      steps.push_back('{STEP_CONFIGURE, CFG_BACK_WINDOW});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_BACK_WINDOW});
    end
    // Empty pages on every lane, and back to a random configuration
    17: begin
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_EMPTY});
      steps.push_back('{STEP_CONFIGURE, -1});
      steps.push_back('{STEP_GOOD_PAGE, 50});
    end
    // Field A, header 0 and header 1 read windows X, Y and X again, and header 2 needs a new
    // one. Window X must stay while header 1 waits behind header 0, in either buffer.
    18: begin
      steps.push_back('{STEP_CONFIGURE, CFG_SPLIT_WINDOW});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_PAGE, PAGE_SPLIT_WINDOW});
    end
    // Pages without a tuple back to back, so that each lane walks line-pointer windows with
    // no cursor reading while its other slot fills. The window request held off by the fill
    // is granted as the fill ends and the next one at once, so two reads are on their way.
    19: begin
      for (int i = 0; i < 40; i++) steps.push_back('{STEP_PAGE, PAGE_NO_TUPLES});
    end
    // A framing-error page and a good page to lane 0 back to back, the good page's fill
    // starting two cycles after the framing-error word. Slow pages, each with a bad-header
    // page behind it, hold both slots of lanes 1 to 3. In lane 0 a one-tuple page waits
    // behind 60 predicted tuples, and a framing-error page takes the first slot freed after
    // that walk. Their page ends leave in consecutive cycles, so the pair is sent at once,
    // and the framing-error page lands in the slot whose word 0 still holds the one-tuple
    // page's header.
    20: begin
      steps.push_back('{STEP_CONFIGURE, CFG_SLOW});
      steps.push_back('{STEP_RESULTS_GO, 0});
      steps.push_back('{STEP_ALIGN_LANE, 0});
      for (int i = 0; i < 3; i++) steps.push_back('{STEP_PAGE, PAGE_SLOW});
      for (int i = 0; i < 4; i++) steps.push_back('{STEP_BAD_HEADER, 0});
      steps.push_back('{STEP_PAGE, PAGE_PREDICTED_RUN});
      steps.push_back('{STEP_PAGE, PAGE_ONE_REPLAY});
      steps.push_back('{STEP_FRAMING, 6});
      steps.push_back('{STEP_FRAMING, 6});
      steps.push_back('{STEP_GOOD_PAGE, 14});
    end
    default: ;
  endcase
endfunction
