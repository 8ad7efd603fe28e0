localparam int PAGE_END_LONG_SKIP = 600;
localparam int PAGE_END_SHORT_SKIP = 10;

// The engine is empty, so each lane takes a page of 600 unused line pointers in
// slot 0 and one of 10 in slot 1, each ending in the same replayed tuple. That
// tuple walks eight headers a window apart and holds the first page end in the
// reorder buffer while the walker finishes the second page, so two page ends
// wait together with skipped counts that differ in bit 9.
task automatic play_page_end_cases();
  pse_generator source = new(4000);
  bytes_t tuple = fields_tuple(source.rng, 8, '{31, 30, 30, 30, 30, 30, 30, 30}, -1, 0);
  configure(case_config(CFG_SLOW));
  dma_mode = DMA_READY;
  drain();
  for (int kind = 0; kind < 2; kind++)
    repeat (4) begin
      int unused = kind == 0 ? PAGE_END_LONG_SKIP : PAGE_END_SHORT_SKIP;
      builder.start(source.rng, 0);
      for (int n = 0; n < unused; n++)
        builder.add_pointer(source.rng.below(1 << 15), source.rng.below(1 << 15), LP_UNUSED);
      void'(builder.add_tuple(tuple));
      builder.finish();
      queue_page();
    end
  drain();
endtask
