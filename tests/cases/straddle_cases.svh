localparam int STRADDLE_TUPLES = 200;
localparam int STRADDLE_BYTES = 33;
localparam int STRADDLE_FIELD_B = 25;

// Two 8-byte fixed fields, field A at byte 0 and field B at byte 25. Field B matches
// when its last byte, the tuple's byte 32, is not zero.
function automatic config_t straddle_config();
  config_t cfg = empty_config();
  cfg.prefix = STRADDLE_BYTES;
  cfg.field_a = field_descriptor(0, 8, 0, 0, 0, OP_NE);
  cfg.const_a = 0;
  cfg.field_b = field_descriptor(0, 8, 0, 0, STRADDLE_FIELD_B, OP_GE);
  cfg.const_b = 64'h0100_0000_0000_0000;
  return cfg;
endfunction

// Field B starts in the last word of field A's window and ends past it, unless the
// tuple starts in the last two bytes of a word. Its two spare bytes fit in that word,
// but all eight do not, so it must read a window of its own. Each tuple starts one
// byte after the one before, which gives every alignment, and the tuples share all
// but a byte. One byte in eight is zero.
function automatic bit straddle_page(int index, page_builder page, output int copies);
  pse_generator source = new(3200 + index);
  pse_random rng = source.rng;
  int first = PAGE_BYTES - STRADDLE_BYTES - STRADDLE_TUPLES + 1;
  copies = 4;
  if (index > 0) return 0;
  page.start(rng, 1);
  for (int address = first; address < PAGE_BYTES; address++)
    page.bytes[address] = rng.chance(1, 8) ? 8'h00 : 8'(rng.range(1, 255));
  for (int tuple = 0; tuple < STRADDLE_TUPLES; tuple++)
    page.add_pointer(first + tuple, STRADDLE_BYTES, LP_NORMAL);
  page.finish();
  return 1;
endfunction

task automatic play_straddle_cases();
  int copies;
  configure(straddle_config());
  for (int index = 0; straddle_page(index, builder, copies); index++)
    repeat (copies) begin
      queue_page();
      wait_queue_below(2 * PAGE_WORDS);
    end
  drain();
endtask
