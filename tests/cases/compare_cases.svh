localparam int COMPARE_GROUPS = 2;
localparam bit [63:0] COMPARE_CONSTANT = 64'h0000_1234_5678_9abc;

// Field B alone decides the match, by less-or-equal. Field A is never zero and
// names the tuple in its record.
function automatic config_t compare_config(int group);
  config_t cfg = empty_config();
  cfg.prefix = 16;
  cfg.field_a = field_descriptor(0, 8, 0, 0, 0, OP_NE);
  cfg.const_a = 0;
  if (group == 0) begin
    // Unsigned, eight bytes
    cfg.field_b = field_descriptor(0, 8, 0, 0, 8, OP_LE);
    cfg.const_b = COMPARE_CONSTANT;
  end else begin
    // Signed, two bytes
    cfg.field_b = field_descriptor(0, 2, 0, 1, 8, OP_LE);
    cfg.const_b = -64'sd2;
  end
  return cfg;
endfunction

// Values below, at and above the constant and at both ends of the range, four
// times over, so that each lands on other cursors
function automatic bit compare_page(int group, int index, page_builder page, output int copies);
  pse_generator source = new(3000 + group);
  bit [63:0] values [$];
  copies = 4;
  if (index > 0) return 0;
  if (group == 0)
    values = '{0, 1, COMPARE_CONSTANT - 1, COMPARE_CONSTANT, COMPARE_CONSTANT + 1,
               64'h8000_0000_0000_0000, '1};
  else
    values = '{16'hfffd, 16'hfffe, 16'hffff, 16'h8000, 16'h7fff, 0, 1};
  page.start(source.rng, 0);
  for (int round = 0; round < 4; round++)
    foreach (values[v]) void'(page.add_tuple(value_pair_tuple(64'(8 * round + v + 1), values[v])));
  page.finish();
  return 1;
endfunction

task automatic play_compare_cases();
  int copies;
  for (int group = 0; group < COMPARE_GROUPS; group++) begin
    configure(compare_config(group));
    for (int index = 0; compare_page(group, index, builder, copies); index++)
      repeat (copies) begin
        queue_page();
        wait_queue_below(2 * PAGE_WORDS);
      end
    drain();
  end
endtask
