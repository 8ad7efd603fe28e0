`include "tests/cases/compare_cases.svh"
`include "tests/cases/field_swap_cases.svh"
`include "tests/cases/page_end_cases.svh"
`include "tests/cases/queue_hold_cases.svh"
`include "tests/cases/straddle_cases.svh"
`include "tests/cases/window_cases.svh"

// WORKLOAD
// Sustained traffic through refresh pauses. The figure is taken over whole refresh periods
// after a warm-up of three. Pages ended in the window can outnumber pages taken in it by
// what the buffers held at its start, so the smaller count is used and the figure cannot
// read better than the input allows.
task automatic test_workload();
  longint window_cycles;
  real pages_taken;
  real page_cycles;
  configure(workload_config());
  dma_mode = DMA_READY;
  refresh_on = 1;
  window_start = (cycle / 3900 + 3) * 3900;
  window_end = window_start + refresh_periods * 3900;
  window_pages = 0;
  window_words = 0;
  while (cycle < window_end) begin
    if (pg_queue.size() < 3 * PAGE_WORDS) begin
      generator.workload_page(builder, tuple_bytes);
      queue_page();
    end else begin
      @(negedge clk);
    end
  end
  refresh_on = 0;
  drain();
  check_counters();
  window_cycles = window_end - window_start;
  if (window_pages == 0) fail("no page ended in the measurement window");
  pages_taken = real'(window_words) / real'(PAGE_WORDS);
  page_cycles = real'(window_cycles) / (real'(window_pages) < pages_taken ? real'(window_pages) : pages_taken);
  $display("%0d pages ended and %0.1f taken in %0d cycles (%0d refresh periods)", window_pages, pages_taken, window_cycles, refresh_periods);
  $display("FIGURE page_cycles %0.1f", page_cycles);
  if (page_cycles > 144.0) fail($sformatf("%0.1f cycles a page, more than 144", page_cycles));
  check_lane_rate();
endtask

// LANE RATE
// Each lane must end a workload page every 576 cycles. Without refresh pauses the input
// brings a page every 128 cycles, more than four such lanes need, so a slower lane keeps
// both slots full and ends pages at its own rate. Page ends count until the input runs dry.
task automatic check_lane_rate();
  localparam int RATE_PAGES = 40;
  bit [31:0] first_seq = next_seq;
  longint dry_cycle;
  longint first_end [4];
  longint last_end [4];
  int ended [4] = '{0, 0, 0, 0};

  while (next_seq - first_seq < RATE_PAGES) begin
    if (pg_queue.size() < 2 * PAGE_WORDS) begin
      generator.workload_page(builder, tuple_bytes);
      queue_page();
    end else begin
      @(negedge clk);
    end
  end
  wait_queue_below(1);
  dry_cycle = cycle;
  drain();

  for (int seq = first_seq; seq < first_seq + RATE_PAGES; seq++) begin
    int lane = lane_of[seq];
    if (end_cycle_of[seq] > dry_cycle) continue;
    if (ended[lane] == 0) first_end[lane] = end_cycle_of[seq];
    last_end[lane] = end_cycle_of[seq];
    ended[lane]++;
  end

  foreach (ended[lane]) begin
    real lane_cycles;
    if (ended[lane] < 4) fail($sformatf("lane %0d ended %0d pages while the input was full", lane, ended[lane]));
    lane_cycles = real'(last_end[lane] - first_end[lane]) / real'(ended[lane] - 1);
    $display("lane %0d: %0d pages, %0.1f cycles a page", lane, ended[lane], lane_cycles);
    if (lane_cycles > 576.0) fail($sformatf("lane %0d took %0.1f cycles a page, more than 576", lane, lane_cycles));
  end
endtask

// CURSOR RATE
// Pages of one-byte tuples, of which only field A is read, keep the cursors of every lane
// busy. A lane then needs far more than the 512 cycles in which the input brings it a page,
// so both of its slots stay full and it ends pages at the cursors' rate.
localparam real CURSOR_PAGE_LIMIT = 2075.5;   // 1973.5 and a cycle for each of 102 line-pointer windows

function automatic config_t cursor_rate_config();
  config_t cfg = empty_config();
  cfg.prefix = 1;
  cfg.field_a = field_descriptor(0, 1, 0, 0, 0, OP_EQ);
  cfg.const_a = 64'h5a;
  cfg.field_b = field_descriptor(0, 1, 0, 0, 0, OP_TRUE);
  return cfg;
endfunction

// 814 tuples, one in sixteen a match
function automatic void cursor_rate_page(page_builder page, pse_random rng);
  page.start(rng, 1);
  forever begin
    bytes_t tuple = '{rng.chance(1, 16) ? 8'h5a : 8'(rng.below(90))};
    if (!page.add_tuple(tuple)) break;
  end
  page.finish();
endfunction

// TWO-WINDOW RATE
// Field A is the tuple's first byte and field B its byte 32, so every tuple needs two
// windows. Only 110 tuples that long fit side by side, too few to keep a lane's slots full,
// so here each tuple starts one byte after the one before and they share all but a byte.
localparam real TWO_WINDOW_PAGE_LIMIT = 2869.0;   // 2768 and a cycle for each of 101 line-pointer windows
localparam int  TWO_WINDOW_TUPLES = 808;
localparam int  TWO_WINDOW_BYTES = 33;

function automatic config_t two_window_config();
  config_t cfg = empty_config();
  cfg.prefix = TWO_WINDOW_BYTES;
  cfg.field_a = field_descriptor(0, 1, 0, 0, 0, OP_EQ);
  cfg.const_a = 64'h5a;
  cfg.field_b = field_descriptor(0, 1, 0, 0, TWO_WINDOW_BYTES - 1, OP_LT);
  cfg.const_b = 64'h80;
  return cfg;
endfunction

// 808 tuples from byte 3,256, one in sixteen with field A a match
function automatic void two_window_page(page_builder page, pse_random rng);
  int first = PAGE_BYTES - TWO_WINDOW_BYTES - TWO_WINDOW_TUPLES + 1;
  page.start(rng, 1);
  for (int address = first; address < PAGE_BYTES; address++)
    page.bytes[address] = rng.chance(1, 16) ? 8'h5a : 8'(rng.below(256));
  for (int tuple = 0; tuple < TWO_WINDOW_TUPLES; tuple++)
    page.add_pointer(first + tuple, TWO_WINDOW_BYTES, LP_NORMAL);
  page.finish();
endfunction

// RATE PAGES
// Pages of the kind chosen keep both slots of every lane full. Each lane is timed between
// its page-end records until the input runs dry.
task automatic check_cursor_pages(bit two_windows, real limit);
  localparam int RATE_PAGES = 32;
  bit [31:0] first_seq;
  longint dry_cycle;
  longint first_end [4];
  longint last_end [4];
  int ended [4] = '{0, 0, 0, 0};

  configure(two_windows ? two_window_config() : cursor_rate_config());
  dma_mode = DMA_READY;
  first_seq = next_seq;
  while (next_seq - first_seq < RATE_PAGES) begin
    if (pg_queue.size() < 2 * PAGE_WORDS) begin
      if (two_windows) two_window_page(builder, rng);
      else cursor_rate_page(builder, rng);
      queue_page();
    end else begin
      @(negedge clk);
    end
  end
  wait_queue_below(1);
  dry_cycle = cycle;
  drain(200000);
  check_counters();

  for (int seq = first_seq; seq < first_seq + RATE_PAGES; seq++) begin
    int lane = lane_of[seq];
    if (end_cycle_of[seq] > dry_cycle) continue;
    if (ended[lane] == 0) first_end[lane] = end_cycle_of[seq];
    last_end[lane] = end_cycle_of[seq];
    ended[lane]++;
  end

  foreach (ended[lane]) begin
    real lane_cycles;
    if (ended[lane] < 4) fail($sformatf("lane %0d ended %0d pages while the input was full", lane, ended[lane]));
    lane_cycles = real'(last_end[lane] - first_end[lane]) / real'(ended[lane] - 1);
    $display("lane %0d: %0d pages, %0.1f cycles a page", lane, ended[lane], lane_cycles);
    if (lane_cycles > limit)
      fail($sformatf("lane %0d took %0.1f cycles a page, more than %0.1f", lane, lane_cycles, limit));
  end
endtask

task automatic test_cursor_rate();
  check_cursor_pages(0, CURSOR_PAGE_LIMIT);
endtask

task automatic test_two_window();
  check_cursor_pages(1, TWO_WINDOW_PAGE_LIMIT);
endtask

// DMA BACK-PRESSURE
task automatic test_backpressure();
  bit [31:0] records_before = 0;
  bit [31:0] records_now;
  config_t cfg = workload_config();
  configure(cfg);
  dma_mode = DMA_STALLS;
  pg_gap_percent = 10;
  for (int n = 0; n < 36; n++) begin
    if (n % 3 == 2) generator.random_page(builder, cfg);
    else generator.workload_page(builder, rng.range(20, 60));
    queue_page();
    wait_queue_below(2 * PAGE_WORDS);
    if (n % 6 == 0) begin
      read_value(REG_COUNT + 8 * CNT_RECORDS_OUT, records_now);
      if (records_now < records_before) fail("records_out went backwards");
      records_before = records_now;
      read_check(REG_COUNT + 8 * CNT_RES_STALL);
    end
  end
  drain(300000);
  check_counters();

  // Short random stalls with a new configuration
  dma_mode = DMA_RANDOM;
  dma_ready_percent = 30;
  cfg = generator.random_config();
  configure(cfg);
  for (int n = 0; n < 16; n++) begin
    generator.random_page(builder, cfg);
    queue_page();
    wait_queue_below(2 * PAGE_WORDS);
  end
  drain(300000);
  check_counters();
endtask

// BOUNDARY PAGES
task automatic play_pages(int kind, int group);
  int copies;
  for (int index = 0; ; index++) begin
    bit more = kind == 0 ? boundary_page(group, index, builder, copies) : replay_page(group, index, builder, copies);
    if (!more) break;
    repeat (copies) begin
      queue_page();
      wait_queue_below(2 * PAGE_WORDS);
    end
  end
endtask

// Pages sent to an empty engine go to the lanes in rotation
task automatic check_rotation(int pages_sent);
  bit [31:0] first = next_seq;
  pg_gap_percent = 0;
  repeat (pages_sent) begin
    generator.random_page(builder, active_cfg);
    queue_page();
  end
  drain();
  for (int n = 1; n < pages_sent; n++)
    if (lane_of[first + n] != (lane_of[first + n - 1] + 1) % 4)
      fail($sformatf("pages %0d and %0d went to lanes %0d and %0d", first + n - 1, first + n, lane_of[first + n - 1], lane_of[first + n]));
endtask

task automatic test_boundary();
  for (int group = 0; group < BOUNDARY_GROUPS; group++) begin
    configure(boundary_config(group));
    check_rotation(4);
    pg_gap_percent = 5;
    play_pages(0, group);
    drain();
  end
  check_rotation(8);
  play_compare_cases();
  play_straddle_cases();
  check_counters();
  check_idle_status();
endtask

// REPLAY
task automatic test_replay();
  for (int group = 0; group < REPLAY_GROUPS; group++) begin
    configure(replay_config(group));
    play_pages(1, group);
    drain();
  end
  play_window_cases();
  check_counters();
endtask

// FRAMING
task automatic queue_runs(input framing_run_t runs [$]);
  int word = 0;
  foreach (runs[r]) begin
    if (runs[r].restart) word = 0;
    for (int i = 0; i < runs[r].count; i++) begin
      queue_word(i == 0 && runs[r].first_on_start, i == runs[r].count - 1 && runs[r].last_on_end,
                 builder.word(word % PAGE_WORDS));
      word++;
    end
  end
endtask

task automatic test_framing();
  framing_run_t runs [$];
  config_t cfg = generator.random_config();
  configure(cfg);
  pg_gap_percent = 20;
  for (int index = 0; index < FRAMING_CASES; index++) begin
    generator.random_page(builder, cfg);
    framing_case(index, runs);
    queue_runs(runs);
    generator.random_page(builder, cfg);
    queue_page();
    wait_queue_below(PAGE_WORDS);
  end
  // The same cases back to back, without a good page between them
  for (int index = 0; index < FRAMING_CASES; index++) begin
    generator.random_page(builder, cfg);
    framing_case(index, runs);
    queue_runs(runs);
  end
  generator.random_page(builder, cfg);
  queue_page();
  drain();
  check_counters();
endtask

// COMMIT AND REGISTERS
// Send count pages of the given configuration, with pg_ gaps, without waiting
task automatic stream_pages(config_t cfg, int count);
  for (int n = 0; n < count; n++) begin
    generator.random_page(builder, cfg);
    queue_page();
    wait_queue_below(2 * PAGE_WORDS);
  end
endtask

// Open a page at the ingest and hold its second half back
task automatic hold_page_open(config_t cfg);
  generator.random_page(builder, cfg);
  for (int w = 0; w < 64; w++) queue_word(w == 0, 0, builder.word(w));
  while (pg_queue.size() > 0 || open_page == null) @(negedge clk);
  pg_pause = 1;
  for (int w = 64; w < PAGE_WORDS; w++) queue_word(0, w == PAGE_WORDS - 1, builder.word(w));
endtask

bit [11:0] undefined_addresses [] = '{12'h008, 12'h00c, 12'h014, 12'h01c, 12'h04c, 12'h05c, 12'h060,
                                      12'h06c, 12'h074, 12'h0fc, 12'h160, 12'h200, 12'hffc};

task automatic test_commit();
  config_t first = generator.random_config();
  config_t second = generator.random_config();
  config_t third;
  config_t fourth = generator.random_config();
  bit [31:0] data;
  bit [31:0] status;
  int response;

  configure(first);

  // Programmed registers written during traffic do nothing without a commit
  fork
    stream_pages(first, 8);
    begin
      wait_cycles(300);
      program_config(second);
    end
  join
  drain();

  // Commit between two streams
  stream_pages(first, 5);
  fork
    stream_pages(first, 6);
    begin
      wait_cycles(150);
      commit_and_wait();
    end
  join
  stream_pages(second, 4);
  drain();
  check_counters();

  // A busy commit refuses writes, a second commit and half of a constant
  third = second;
  third.const_a[31:0] = ~second.const_a[31:0];
  third.field_a = field_descriptor(0, 8, 0, 0, 0, OP_LT);
  write_ok(REG_FIELD_A, third.field_a);
  write_ok(REG_CONST_A_LO, third.const_a[31:0]);
  hold_page_open(second);
  commit_start();
  read_value(REG_STATUS, status);
  if (status[3:1] != 3'b011) fail($sformatf("STATUS reads %h during a busy commit", status));
  write_refused(REG_CONST_A_HI, ~second.const_a[63:32]);
  write_refused(REG_PREFIX, 32'h1ff);
  write_refused(REG_EXPLEN + 8, 32'h123);
  write_refused(REG_COMMIT, 1);
  read_check(REG_CONST_A_HI);
  read_check(REG_PREFIX);
  read_check(REG_EXPLEN + 8);
  pg_pause = 0;
  commit_finish();
  stream_pages(third, 6);
  drain();

  // AXI reset during a busy commit
  program_config(fourth);
  hold_page_open(third);
  commit_start();
  wait_phase(1, 0.4);
  s_axi_aresetn = 0;
  hold_cycles(16, 0.6);
  s_axi_aresetn = 1;
  for (int a = 'h010; a <= 'h058; a += 4) read_check(12'(a));
  read_value(REG_STATUS, status);
  if (status[3:1] != 3'b001) fail($sformatf("STATUS reads %h after an AXI reset cancelled the commit", status));
  pg_pause = 0;
  drain();
  stream_pages(third, 4);
  drain();
  configure(fourth);
  stream_pages(fourth, 3);
  drain();

  // Undefined addresses and read-only registers
  foreach (undefined_addresses[i]) begin
    reg_write(undefined_addresses[i], 32'hffff_ffff, 4'hf, ALLOW_SLVERR, response);
    read_check(undefined_addresses[i]);
  end
  write_refused(REG_ID, 0);
  write_refused(REG_STATUS, 32'hf);
  write_refused(REG_COUNT, 0);
  write_refused(REG_COUNT + 4, 0);
  write_refused(REG_COUNT + 8 * 11 + 4, 0);
  read_check(REG_ID);

  // Byte strobes, ignored address bits and reserved bits
  for (int address = REG_PREFIX; address <= REG_CONST_B_HI; address += 4) begin
    if (!is_programmed(12'(address))) continue;
    write_ok(12'(address), 32'hffff_ffff);
    read_check(12'(address));
    for (int strobe = 1; strobe < 16; strobe <<= 1) begin
      write_ok(12'(address) | 12'(strobe % 4), 0, 4'(strobe));
      read_check(12'(address) | 12'(3 - strobe % 4));
    end
    write_ok(12'(address), rng.next(), 4'(rng.next()));
    read_check(12'(address));
  end
  for (int strobe = 0; strobe < 16; strobe++) begin
    write_ok(REG_CONST_B_LO, rng.next(), 4'(strobe));
    read_check(REG_CONST_B_LO);
  end

  // COMMIT reads 0, and writing 0 or writing 1 without its byte strobe does nothing
  read_value(REG_COMMIT, data);
  write_ok(REG_COMMIT, 0);
  read_value(REG_STATUS, status);
  if (status[2]) fail("writing 0 to COMMIT started a commit");
  write_ok(REG_COMMIT, 32'hffff_ffff, 4'he);
  read_value(REG_STATUS, status);
  if (status[2]) fail("writing COMMIT with wstrb[0] low started a commit");

  // Read and write in one cycle
  for (int i = 0; i < 6; i++) begin
    bit [31:0] old_value = programmed[REG_CONST_B_HI >> 2];
    bit [31:0] new_value = rng.next();
    axi_result_t write_result;
    axi_result_t read_result;
    fork
      write_request(REG_CONST_B_HI, new_value, 4'hf, ALLOW_OKAY, 1, write_result);
      begin
        repeat (i % 3) axi_step();
        read_request(REG_CONST_B_HI, 1, read_result);
      end
    join
    if (write_result.response != OKAY || read_result.response != OKAY) fail("a read and a write in the same cycle were refused");
    programmed[REG_CONST_B_HI >> 2] = new_value;
    if (read_result.handshake <= write_result.handshake && read_result.data != old_value ||
        read_result.handshake > write_result.handshake && read_result.data != new_value)
      fail($sformatf("read at edge %0d returned %h with a write at edge %0d (before %h, after %h)",
                     read_result.handshake, read_result.data, write_result.handshake, old_value, new_value));
  end

  // Counter snapshots
  read_value(REG_COUNT + 8 * CNT_RECORDS_OUT, data);
  read_value(REG_COUNT + 8 * CNT_TUPLES, data);
  read_value(REG_COUNT + 8 * CNT_RECORDS_OUT + 4, data);
  if (data != 0) fail($sformatf("COUNT_HI reads %h", data));
  configure(fourth);
  stream_pages(fourth, 2);
  fork
    stream_pages(fourth, 3);
    begin
      bit [31:0] last = 0;
      repeat (20) begin
        read_value(REG_COUNT + 8 * CNT_RECORDS_OUT, data);
        if (data < last) fail("records_out went backwards");
        last = data;
        read_check(REG_COUNT + 8 * CNT_RECORDS_OUT + 4);
      end
    end
  join
  drain();
  play_field_swap_cases();
  check_counters();
  check_idle_status();
endtask

// RESETS
// Traffic is kept flowing while a reset falls in mid-cycle, in an even or odd clk cycle
// and optionally while an AXI write or read is under way
localparam int RESET_CORE = 0;
localparam int RESET_AXI = 1;
localparam int RESET_BOTH_CORE_FIRST = 2;
localparam int RESET_BOTH_AXI_FIRST = 3;

task automatic core_commit_after_reset();
  int response;
  // The first commit may still meet the core reset on the AXI side
  for (int tries = 0; tries < 8; tries++) begin
    reg_write(REG_COMMIT, 1, 4'hf, ALLOW_EITHER, response);
    if (response == OKAY) break;
  end
  if (response != OKAY) fail("COMMIT is refused after the core reset ended");
  commit_finish();
endtask

task automatic reset_scenario(int kind, bit axi_phase, int during, int hold, config_t cfg);
  bit core = kind != RESET_AXI;
  bit axi = kind != RESET_CORE;
  int response;
  note($sformatf("reset scenario: kind %0d, after interconnect edge %0d, during %0d, hold %0d", kind, axi_phase, during, hold));

  stream_pages(cfg, 3);
  wait_cycles(rng.range(0, 120));
  fork
    begin
      if (during == 1) begin
        if (core) reg_write(REG_COMMIT, 1, 4'hf, ALLOW_EITHER, response);
        else write_ok(REG_CONST_B_LO, rng.next());
      end else if (during == 2) begin
        read_check(core ? REG_COUNT + 8 * CNT_RECORDS_OUT : REG_PREFIX);
      end
    end
    begin
      if (during != 0) while (!(during == 1 ? s_axi_awvalid : s_axi_arvalid)) @(negedge clk);
      wait_phase(axi_phase, 0.3 + 0.4 * rng.below(2));
      if (core) rst_n = 0;
      if (axi && kind != RESET_BOTH_CORE_FIRST) s_axi_aresetn = 0;
      fork
        begin
          if (kind == RESET_BOTH_CORE_FIRST) begin
            #(period_ns * 3.5);
            s_axi_aresetn = 0;
          end
        end
        begin
          hold_cycles(hold, 0.45);
          case (kind)
            RESET_CORE: rst_n = 1;
            RESET_AXI: s_axi_aresetn = 1;
            RESET_BOTH_CORE_FIRST: begin
              rst_n = 1;
              #(period_ns * 4.5);
              s_axi_aresetn = 1;
            end
            default: begin
              s_axi_aresetn = 1;
              #(period_ns * 5.5);
              rst_n = 1;
            end
          endcase
        end
        // Accesses inside the core reset
        if (core && !axi && hold > 40) begin
          wait_cycles(4);
          read_check(REG_ID);
          read_check(REG_STATUS);
          read_check(REG_COUNT);
          reg_write(REG_COMMIT, 1, 4'hf, ALLOW_SLVERR, response);
          write_ok(REG_CONST_B_HI, rng.next());
          read_check(REG_CONST_B_HI);
        end
      join
    end
  join

  // An access in the first cycle after the reset ends
  if (axi) begin
    read_check(REG_PREFIX);
    read_check(REG_ID);
    program_config(cfg);
  end
  if (core) begin
    core_commit_after_reset();
    read_check(REG_PREFIX);
  end
  stream_pages(cfg, 2);
  drain();
  check_counters();
endtask

// Core-side and STATUS accesses back to back while the core reset falls and rises, moved
// by one clk cycle each time, so that handshakes meet every edge around both changes
task automatic reset_edge_sweep(config_t cfg);
  int response;
  for (int shift = 0; shift < 18; shift++) begin
    bit done = 0;
    note($sformatf("reset edge sweep %0d", shift));
    fork
      while (!done) begin
        read_check(REG_COUNT + 8 * CNT_PAGES_IN);
        read_check(REG_STATUS);
        reg_write(REG_COMMIT, 0, 4'hf, ALLOW_EITHER, response);
      end
      begin
        wait_phase(1, 0.3);
        wait_cycles(10 + shift);
        rst_n = 0;
        hold_cycles(16 + shift % 5, 0.4);
        rst_n = 1;
        wait_cycles(30);
        done = 1;
      end
    join
    core_commit_after_reset();
    read_check(REG_STATUS);
  end
  stream_pages(cfg, 1);
  drain();
  check_counters();
endtask

// With test_mode high the reset synchronizers are bypassed, so the core is in reset from the
// first edge after rst_n falls, where the synchronizer keeps it running for two edges. The
// bench follows the synchronized reset, so its checks are held off until test_mode is low
// again and the synchronizer has caught up.
task automatic test_mode_reset(config_t cfg);
  wait_queue_below(1);
  drain();
  judging = 0;
  test_mode = 1;
  hold_cycles(2, 0.4);
  if (pg_ready !== 1'b1) fail("pg_ready is low on an idle engine before the reset in test mode");
  rst_n = 0;
  hold_cycles(1, 0.25);
  if (pg_ready !== 1'b0) fail("pg_ready is still high at the first edge after rst_n fell in test mode");
  hold_cycles(4, 0.5);
  test_mode = 0;
  hold_cycles(4, 0.5);
  core_reset_effect();
  last_progress = cycle;
  judging = 1;
  hold_cycles(12, 0.45);
  rst_n = 1;
  core_commit_after_reset();
  stream_pages(cfg, 2);
  drain();
  check_counters();
endtask

task automatic test_reset();
  config_t cfg = generator.random_config();
  configure(cfg);
  pg_gap_percent = 10;
  dma_mode = DMA_RANDOM;
  dma_ready_percent = 70;
  reset_scenario(RESET_CORE, 1, 0, 16, cfg);
  reset_scenario(RESET_CORE, 0, 0, 60, cfg);
  reset_scenario(RESET_CORE, 1, 1, 16, cfg);
  reset_scenario(RESET_CORE, 0, 2, 16, cfg);
  reset_scenario(RESET_AXI, 0, 0, 16, cfg);
  reset_scenario(RESET_AXI, 1, 1, 16, cfg);
  reset_scenario(RESET_AXI, 0, 2, 16, cfg);
  reset_scenario(RESET_BOTH_CORE_FIRST, 1, 0, 16, cfg);
  reset_scenario(RESET_BOTH_AXI_FIRST, 0, 1, 16, cfg);
  reset_edge_sweep(cfg);
  test_mode_reset(cfg);
  check_idle_status();
endtask

// PROTOCOL CASES
int     lane_pages [$];       // pages of the lane-choice steps
int     lane_holds [$];       // and whether each holds its slot
longint lane_plan_end;
int     case_seq = -1;        // sequence number of the last case page

task automatic play_steps(input step_t steps [$], input config_t configs [2], inout int current);
  foreach (steps[s]) begin
    case (steps[s].kind)
      STEP_GOOD_PAGE: begin
        builder.start(rng, 1);
        for (int n = 0; n < steps[s].argument; n++)
          if (!builder.add_tuple(generator.schema_tuple(configs[current]))) break;
        builder.finish();
        queue_page();
      end
      STEP_BAD_HEADER: begin
        builder.start(rng, 0);
        builder.set_pd_lower(rng.chance(1, 2) ? rng.range(0, 23) : rng.range(4097, 65535));
        queue_page();
      end
      STEP_FRAMING: begin
        int words = steps[s].argument > 0 ? steps[s].argument : 64;
        generator.random_page(builder, configs[current]);
        for (int w = 0; w < words; w++) queue_word(w == 0, w == steps[s].argument - 1, builder.word(w));
      end
      STEP_COMMIT: begin
        current = 1 - current;
        program_config(configs[current]);
        commit_start();
      end
      STEP_PROGRAM: begin
        current = 1 - current;
        program_config(configs[current]);
      end
      STEP_COMMIT_NOW: commit_start();
      STEP_CONFIGURE: begin
        configs[current] = steps[s].argument < 0 ? generator.random_config() : case_config(steps[s].argument);
        configure(configs[current]);
      end
      STEP_PAGE: begin
        case_seq = pg_queue.size() == 0 && open_page == null ? next_seq : -1;
        case_page(steps[s].argument, builder, rng);
        queue_page();
      end
      STEP_DRAIN: drain(200000);
      // A commit shown done on STATUS has copied, so every page before it has its page end
      // in the result buffer, and with res_ready high it has left
      STEP_COMMIT_ENDED: begin
        foreach (pages[seq])
          if (pages[seq].open_cycle < commit_cycle[active_id])
            fail($sformatf("page %0d, opened before a commit, had not ended when STATUS showed the commit done", seq));
      end
      STEP_LANE_PAGE: begin
        wait_queue_below(1);
        lane_pages.push_back(next_seq);
        lane_holds.push_back(steps[s].argument);
        if (steps[s].argument) begin
          case_page(PAGE_SLOW, builder, rng);
        end else begin
          builder.start(rng, 0);
          builder.set_pd_lower(0);
        end
        queue_page();
        wait_queue_below(1);
        if (steps[s].argument) wait_cycles(20);
        else while (pages.exists(lane_pages[$])) @(negedge clk);
        lane_plan_end = cycle;
      end
      STEP_CHECK_LANES: check_lane_choice();
      // With the engine empty each page goes to the lane after the last one served
      STEP_ALIGN_LANE: begin
        int seq;
        for (int tries = 0; tries < 4; tries++) begin
          seq = next_seq;
          builder.start(rng, 0);
          builder.set_pd_lower(0);
          queue_page();
          wait_queue_below(1);
          while (pages.exists(seq)) @(negedge clk);
          if (lane_of[seq] == steps[s].argument) break;
        end
        if (lane_of[seq] != steps[s].argument) fail($sformatf("no page ended on lane %0d", steps[s].argument));
      end
      STEP_REPORT_GAP: begin
        if (case_seq < 0 || !gap_of.exists(case_seq)) fail("no gap was measured");
        $display("W1: the longest gap between records of page %0d was %0d cycles", case_seq, gap_of[case_seq]);
      end
      STEP_COMMIT_WAIT: commit_finish();
      STEP_RESULTS_STOP: dma_mode = DMA_RANDOM;
      STEP_RESULTS_GO: dma_mode = DMA_READY;
      STEP_IDLE: wait_cycles(steps[s].argument);
      STEP_WAIT_QUEUE: wait_queue_below(1);
      STEP_CORE_RESET: begin
        wait_phase(rng.chance(1, 2), 0.4);
        rst_n = 0;
        hold_cycles(16, 0.5);
        rst_n = 1;
        core_commit_after_reset();
      end
      STEP_AXI_RESET: begin
        wait_phase(rng.chance(1, 2), 0.4);
        s_axi_aresetn = 0;
        hold_cycles(16, 0.5);
        s_axi_aresetn = 1;
        program_config(configs[current]);
      end
      default: fail("unknown step");
    endcase
  end
endtask

// The first lane page ended at once and sets the rotation. Every later one goes to the
// next lane after the last one served that has a free slot, and a holding page keeps its
// slot to the end.
task automatic check_lane_choice();
  int busy [4] = '{0, 0, 0, 0};
  int last;
  drain(200000);
  last = lane_of[lane_pages[0]];
  for (int i = 1; i < lane_pages.size(); i++) begin
    int expected = -1;
    for (int step = 1; step <= 4 && expected < 0; step++)
      if (busy[(last + step) % 4] < 2) expected = (last + step) % 4;
    if (expected < 0) fail("the lane-choice case leaves no lane free");
    if (lane_of[lane_pages[i]] != expected)
      fail($sformatf("page %0d went to lane %0d after lane %0d, lane %0d expected (slots taken %0d %0d %0d %0d)",
                     lane_pages[i], lane_of[lane_pages[i]], last, expected, busy[0], busy[1], busy[2], busy[3]));
    if (lane_holds[i]) busy[expected]++;
    last = expected;
  end
  foreach (lane_pages[i])
    if (lane_holds[i] && end_cycle_of[lane_pages[i]] < lane_plan_end)
      fail($sformatf("page %0d ended before the last lane-choice page was sent", lane_pages[i]));
  lane_pages.delete();
  lane_holds.delete();
endtask

task automatic test_protocol();
  step_t steps [$];
  config_t configs [2];
  int current = 0;
  configs[0] = generator.random_config();
  configs[1] = generator.random_config();
  configure(configs[0]);
  for (int index = 0; index < PROTOCOL_CASES; index++) begin
    protocol_case(index, steps);
    note($sformatf("protocol case %0d: %0d steps", index, steps.size()));
    dma_ready_percent = 0;
    play_steps(steps, configs, current);
    dma_mode = DMA_READY;
    drain(200000);
  end
  play_page_end_cases();
  play_queue_hold_cases();
  check_counters();
endtask

// RANDOM MIXTURE
task automatic test_random();
  config_t cfg = generator.random_config();
  framing_run_t runs [$];
  int response;
  int actions = 150;
  void'($value$plusargs("actions=%d", actions));
  axi_random = 1;
  pg_gap_percent = rng.range(0, 30);
  configure(cfg);
  for (int step = 0; step < actions; step++) begin
    int pick = rng.below(100);
    dma_mode = rng.below(3);
    dma_ready_percent = rng.range(10, 95);
    if (pick < 40) begin
      generator.random_page(builder, cfg);
      queue_page();
    end else if (pick < 50) begin
      generator.workload_page(builder, rng.range(16, 80));
      queue_page();
    end else if (pick < 58) begin
      generator.random_page(builder, cfg);
      framing_case(rng.below(FRAMING_CASES), runs);
      queue_runs(runs);
    end else if (pick < 66) begin
      cfg = generator.random_config();
      program_config(cfg);
      commit_and_wait();
    end else if (pick < 76) begin
      bit [11:0] address = rng.chance(1, 2) ? 12'(rng.below('h180)) : 12'(rng.next());
      if ((address & 12'hffc) == REG_COMMIT || rng.chance(1, 2)) read_check(address);
      else reg_write(address, rng.next(), 4'(rng.next()), ALLOW_EITHER, response);
    end else if (pick < 79) begin
      // Busy commit, finished or cancelled
      config_t next = generator.random_config();
      wait_queue_below(1);
      program_config(next);
      hold_page_open(cfg);
      commit_start();
      write_refused(REG_PREFIX, rng.next());
      if (rng.chance(1, 2)) begin
        wait_phase(rng.chance(1, 2), 0.5);
        s_axi_aresetn = 0;
        hold_cycles(16, 0.5);
        s_axi_aresetn = 1;
        pg_pause = 0;
        program_config(cfg);
      end else begin
        pg_pause = 0;
        commit_finish();
        cfg = next;
      end
    end else if (pick < 82) begin
      wait_cycles(rng.range(0, 600));
    end else if (pick < 88) begin
      wait_phase(rng.chance(1, 2), 0.1 + 0.8 * real'(rng.below(8)) / 8.0);
      rst_n = 0;
      hold_cycles(rng.range(16, 40), 0.25);
      rst_n = 1;
      core_commit_after_reset();
    end else if (pick < 94) begin
      wait_phase(rng.chance(1, 2), 0.1 + 0.8 * real'(rng.below(8)) / 8.0);
      s_axi_aresetn = 0;
      hold_cycles(rng.range(16, 40), 0.75);
      s_axi_aresetn = 1;
      program_config(cfg);
    end else begin
      wait_queue_below(1);
      drain(300000);
      check_counters();
    end
    wait_queue_below(3 * PAGE_WORDS);
  end
  // Any page left open is closed by a last page
  generator.random_page(builder, cfg);
  queue_page();
  dma_mode = DMA_READY;
  drain(300000);
  check_counters();
endtask
