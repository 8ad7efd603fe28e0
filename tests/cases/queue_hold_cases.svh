localparam int QUEUE_HOLD_TUPLES = 240;
localparam int QUEUE_HOLD_COPIES = 8;
localparam int QUEUE_HOLD_STRIDE = 187;
localparam int QUEUE_HOLD_BYTES = 186;
localparam int QUEUE_HOLD_CUT = 176;

// Field A is a 4-byte fixed field at byte 72, so it is the first step and reads the
// window that holds the header at byte 74. The headers before it read a window of their
// own, and the last header needs a third. Group 0 has four headers (field B on variable
// field 3), so the header at byte 74 is the fourth step. Group 1 has five (field B on
// variable field 4), so it is the fifth.
function automatic config_t queue_hold_config(int group);
  config_t cfg = empty_config();
  cfg.prefix = 8;
  if (group == 0) begin
    cfg.explen[0] = 2;
    cfg.explen[1] = 60;
    cfg.explen[2] = 100;
    cfg.explen[3] = 8;
  end else begin
    cfg.explen[0] = 0;
    cfg.explen[1] = 0;
    cfg.explen[2] = 60;
    cfg.explen[3] = 100;
    cfg.explen[4] = 8;
  end
  cfg.field_a = field_descriptor(0, 4, 0, 0, 72, OP_NE);
  cfg.const_a = 0;
  cfg.field_b = field_descriptor(1, 1, group == 0 ? 3 : 4, 0, 0, OP_GE);
  cfg.const_b = 0;
  return cfg;
endfunction

// While the header at byte 74 waits behind the headers of the second window, the last
// header misses and must not take field A's buffer. A cursor starts a tuple in the buffer
// that its previous tuple's last window did not use. A whole tuple ends outside field A's
// buffer, so its next tuple puts field A in the same buffer again. A tuple cut before its
// last header ends in field A's window, so one in four is cut to move field A between
// the buffers of every cursor.
function automatic void queue_hold_page(int group, page_builder page);
  pse_generator source = new(4200 + group);
  pse_random rng = source.rng;
  int lengths [$];
  if (group == 0) lengths = '{2, 60, 100, 8};
  else lengths = '{0, 0, 60, 100, 8};
  page.start(rng, 0);
  for (int copy = 0; copy < QUEUE_HOLD_COPIES; copy++)
    page.put_bytes(PAGE_BYTES - QUEUE_HOLD_STRIDE * (copy + 1),
                   fields_tuple(rng, 8, lengths, lengths.size() - 1, 64'(rng.next())));
  for (int n = 0; n < QUEUE_HOLD_TUPLES; n++)
    page.add_pointer(PAGE_BYTES - QUEUE_HOLD_STRIDE * (1 + rng.below(QUEUE_HOLD_COPIES)),
                     rng.chance(1, 4) ? QUEUE_HOLD_CUT : QUEUE_HOLD_BYTES, LP_NORMAL);
  page.finish();
endfunction

task automatic play_queue_hold_cases();
  for (int group = 0; group < 2; group++) begin
    configure(queue_hold_config(group));
    queue_hold_page(group, builder);
    repeat (4) begin
      queue_page();
      wait_queue_below(2 * PAGE_WORDS);
    end
    drain();
  end
endtask
