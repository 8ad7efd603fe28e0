localparam int WINDOW_GROUPS = 2;
localparam int FAR_REPLAY_STARTS [4] = '{1000, 1013, 2016, 301};

function automatic config_t window_config(int group);
  config_t cfg = empty_config();
  cfg.prefix = 8;
  cfg.field_a = field_descriptor(1, 1, 1, 0, 0, OP_NE);
  cfg.const_a = 0;
  if (group == 0) begin
    // Header 1 predicted at byte 2,062
    cfg.explen[0] = 2052;
    cfg.explen[1] = 8;
    cfg.field_b = field_descriptor(0, 1, 0, 0, 0, OP_TRUE);
  end else begin
    // Headers predicted at bytes 8, 32, 34 and 4,036
    cfg.explen[0] = 22;
    cfg.explen[1] = 0;
    cfg.explen[2] = 4000;
    cfg.field_b = field_descriptor(1, 1, 3, 0, 0, OP_GE);
    cfg.const_b = 0;
  end
  return cfg;
endfunction

// Group 0: header 0 holds 4, so the replay finds header 1 at byte 14, 2 KB below
// its predicted place, whose window has been asked for. A header with another
// value stands at the predicted place.
function automatic bytes_t far_replay_tuple(pse_random rng);
  bit [63:0] value = {rng.next(), rng.next() | 32'd1};
  bytes_t tuple = fields_tuple(rng, 8, '{4, 8}, 1, value);
  while (tuple.size() < 2062) tuple.push_back(8'(rng.next()));
  put_le(tuple, 8, 2);
  put_le(tuple, ~value, 8);
  while (tuple.size() < 2080) tuple.push_back(8'(rng.next()));
  return tuple;
endfunction

// Group 1: header 1 is predicted at byte 32, three words into the window of
// header 0, where its ten bytes do not fit, so it asks for a second window.
// Header 2 at byte 34 lies in both. The replay's header 1 at byte 70 lies in
// neither and misses, often while the second window is on its way. Header 0's
// data is all 8'h11, which reads as a header past the tuple.
function automatic bytes_t evict_tuple(pse_random rng);
  bytes_t tuple;
  for (int i = 0; i < 8; i++) tuple.push_back(8'(rng.next()));
  put_le(tuple, 60, 2);
  repeat (60) tuple.push_back(8'h11);
  put_le(tuple, 4, 2);
  put_le(tuple, rng.next() | 32'd1, 4);
  put_le(tuple, 2, 2);
  put_le(tuple, rng.next(), 2);
  put_le(tuple, 8, 2);
  put_le(tuple, {rng.next(), rng.next()}, 8);
  return tuple;
endfunction

// Every tuple replays from header 0 while the cursor holds or waits for windows
// of the predicted headers. Each page goes out four times, once to each lane.
function automatic bit window_page(int group, int index, page_builder page, output int copies);
  pse_generator source = new(3100 + 10 * group + index);
  pse_random rng = source.rng;
  int starts [5];
  bytes_t tuple;
  copies = 4;
  if (index >= (group == 0 ? 4 : 2)) return 0;
  page.start(rng, 0);
  if (group == 0) begin
    // One tuple under 64 line pointers, at four alignments
    tuple = far_replay_tuple(rng);
    page.put_bytes(FAR_REPLAY_STARTS[index], tuple);
    repeat (64) page.add_pointer(FAR_REPLAY_STARTS[index], tuple.size(), LP_NORMAL);
  end else begin
    // Five tuples with header 0 at each offset 0 to 4 in its word, under 100 line pointers
    foreach (starts[k]) begin
      starts[k] = PAGE_BYTES - 128 * (k + 1) + k;
      page.put_bytes(starts[k], evict_tuple(rng));
    end
    repeat (100) page.add_pointer(starts[rng.below(5)], 90, LP_NORMAL);
  end
  page.finish();
  return 1;
endfunction

task automatic play_window_cases();
  int copies;
  for (int group = 0; group < WINDOW_GROUPS; group++) begin
    configure(window_config(group));
    for (int index = 0; window_page(group, index, builder, copies); index++)
      repeat (copies) begin
        queue_page();
        wait_queue_below(2 * PAGE_WORDS);
      end
    drain();
  end
endtask
