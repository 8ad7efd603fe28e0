localparam int FIELD_SWAP_TUPLES = 40;

// Field A alone is read first, an 8-byte fixed field with no header after it, and then
// field B alone. Every tuple matches under both.
function automatic config_t field_swap_config(bit second);
  config_t cfg = empty_config();
  cfg.prefix = 16;
  cfg.field_a = field_descriptor(0, 8, 0, 0, 0, second ? OP_TRUE : OP_NE);
  cfg.const_a = 0;
  cfg.field_b = field_descriptor(0, 8, 0, 0, 8, second ? OP_NE : OP_TRUE);
  cfg.const_b = 0;
  return cfg;
endfunction

// Under the second configuration field A is not read, so every record must carry a
// value of 0. A cursor still holds the last field A that it checked under the first,
// and its first tuple after the commit must not take that field's width.
function automatic bit field_swap_page(bit second, int index, page_builder page, output int copies);
  pse_generator source = new(3300 + 10 * second + index);
  pse_random rng = source.rng;
  copies = 4;
  if (index > 0) return 0;
  page.start(rng, 0);
  repeat (FIELD_SWAP_TUPLES)
    void'(page.add_tuple(value_pair_tuple(rng.wide() | 64'h1, rng.wide() | 64'h1)));
  page.finish();
  return 1;
endfunction

task automatic play_field_swap_cases();
  int copies;
  for (int second = 0; second < 2; second++) begin
    configure(field_swap_config(second));
    for (int index = 0; field_swap_page(second, index, builder, copies); index++)
      repeat (copies) begin
        queue_page();
        wait_queue_below(2 * PAGE_WORDS);
      end
    drain();
  end
endtask
