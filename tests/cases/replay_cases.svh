localparam int REPLAY_GROUPS = 4;

function automatic config_t replay_config(int group);
  config_t cfg = empty_config();
  case (group)
    // Shifted-field schema (prefix 8, expected lengths 4, 4 and 4, predicate on field 2)
    0: begin
      cfg.prefix = 8;
      cfg.explen[0] = 4;
      cfg.explen[1] = 4;
      cfg.explen[2] = 4;
      cfg.field_a = field_descriptor(1, 1, 2, 0, 0, OP_EQ);
      cfg.const_a = 64'h0000_0000_dead_beef;
      cfg.field_b = field_descriptor(0, 1, 0, 0, 0, OP_TRUE);
    end
    // Two variable fields, signed and unsigned, either enough
    1: begin
      cfg.prefix = 32'h100 | 6;
      cfg.explen[0] = 3;
      cfg.explen[1] = 0;
      cfg.explen[2] = 9;
      cfg.explen[3] = 8;
      cfg.field_a = field_descriptor(1, 1, 0, 1, 0, OP_LT);
      cfg.const_a = -64'sd5;
      cfg.field_b = field_descriptor(1, 1, 3, 0, 0, OP_GT);
      cfg.const_b = 64'h00ff_0000_0000_0000;
    end
    // Predicted places past any tuple, so that every tuple replays
    2: begin
      cfg.prefix = 4;
      foreach (cfg.explen[j]) cfg.explen[j] = 600;
      cfg.field_a = field_descriptor(0, 4, 0, 0, 0, OP_NE);
      cfg.const_a = 0;
      cfg.field_b = field_descriptor(1, 1, 7, 1, 0, OP_GE);
      cfg.const_b = 0;
    end
    // Largest expected lengths and a field B that is not read
    default: begin
      cfg.prefix = 0;
      cfg.explen[0] = 4095;
      cfg.explen[1] = 1;
      cfg.field_a = field_descriptor(1, 1, 1, 0, 0, OP_LE);
      cfg.const_a = 64'h80;
      cfg.field_b = field_descriptor(1, 1, 5, 0, 0, OP_FALSE);
      cfg.const_b = 64'hffff_ffff_ffff_ffff;
    end
  endcase
  return cfg;
endfunction

function automatic void put_le(ref bytes_t tuple, input bit [63:0] value, input int count);
  for (int i = 0; i < count; i++) tuple.push_back(value[8 * i +: 8]);
endfunction

// Tuple of the shifted-field schema with the given field lengths and field 2's value
function automatic bytes_t shifted_tuple(int length0, int length1, int length2, bit [63:0] value2, bit [63:0] filler);
  bytes_t tuple;
  put_le(tuple, 64'h0706_0504_0302_0100, 8);
  put_le(tuple, length0, 2);
  for (int i = 0; i < length0; i++) tuple.push_back(filler[8 * (i % 8) +: 8]);
  put_le(tuple, length1, 2);
  for (int i = 0; i < length1; i++) tuple.push_back(filler[8 * (i % 8) +: 8]);
  put_le(tuple, length2, 2);
  put_le(tuple, value2, length2 < 8 ? length2 : 8);
  for (int i = 8; i < length2; i++) tuple.push_back(8'hee);
  return tuple;
endfunction

function automatic bit replay_page(int group, int index, page_builder page, output int copies);
  pse_generator source = new(2000 * group + index);
  pse_random rng = source.rng;
  bytes_t tuple;
  copies = 1;
  page.start(rng, 0);
  if (group == 0) begin
    case (index)
      0: begin
        // Predicted tuple whose field 2 matches
        void'(page.add_tuple(shifted_tuple(4, 4, 4, 64'hdead_beef, 64'h11)));
        // Field 0 holds 10 bytes. Field 1's header (4) then lands on the predicted place of
        // field 2's header, and the bytes after it match where the real field 2 does not.
        void'(page.add_tuple(shifted_tuple(10, 4, 4, 64'h0102_0304, 64'hdead_beef_dead_beef)));
        // The same shift with the real field 2 matching
        void'(page.add_tuple(shifted_tuple(10, 4, 4, 64'hdead_beef, 64'h11)));
        // Field 1 of other lengths
        void'(page.add_tuple(shifted_tuple(4, 6, 4, 64'hdead_beef, 64'h22)));
        void'(page.add_tuple(shifted_tuple(4, 0, 4, 64'hdead_beef, 64'h22)));
        // Field 2 of length 0, 2 and 12
        void'(page.add_tuple(shifted_tuple(4, 4, 0, 0, 64'h33)));
        void'(page.add_tuple(shifted_tuple(4, 4, 2, 64'hbeef, 64'h33)));
        void'(page.add_tuple(shifted_tuple(4, 4, 12, 64'hdead_beef, 64'h33)));
        // Header 3 disagrees, which is past K and not replayed
        tuple = shifted_tuple(4, 4, 4, 64'hdead_beef, 64'h44);
        put_le(tuple, 64'h9, 2);
        put_le(tuple, 64'h1234_5678_9abc, 9);
        void'(page.add_tuple(tuple));
        // Predicted headers, but field 2 runs past the tuple end
        tuple = shifted_tuple(4, 4, 4, 64'hdead_beef, 64'h55);
        void'(page.add_tuple(tuple[0 : tuple.size() - 2]));
        // Replayed, and field 2 runs past the tuple end
        tuple = shifted_tuple(10, 4, 4, 64'hdead_beef, 64'h55);
        void'(page.add_tuple(tuple[0 : tuple.size() - 2]));
        // Replayed, and header 2 lies past the tuple end
        tuple = shifted_tuple(10, 4, 4, 64'hdead_beef, 64'h55);
        void'(page.add_tuple(tuple[0 : 27]));
        void'(page.add_tuple(tuple[0 : 26]));
        // Huge length in header 0
        void'(page.add_tuple(shifted_tuple(16'hffff, 4, 4, 64'hdead_beef, 64'h66)));
        tuple = shifted_tuple(4, 4, 4, 64'hdead_beef, 64'h66);
        tuple[8] = 8'hff;
        tuple[9] = 8'hff;
        void'(page.add_tuple(tuple));
        // Tuples shorter than the prefix and the first header
        tuple = shifted_tuple(4, 4, 4, 64'hdead_beef, 64'h77);
        void'(page.add_tuple(tuple[0 : 9]));
        void'(page.add_tuple(tuple[0 : 8]));
        void'(page.add_tuple(tuple[0 : 4]));
        page.add_pointer(page.tail, 0, LP_NORMAL);
        page.finish();
        copies = 4;
      end
      1: begin
        // Every shift of field 0 and field 1 from 0 to 12 bytes
        for (int a = 0; a <= 12; a++)
          for (int b = 0; b <= 12; b += 3)
            void'(page.add_tuple(shifted_tuple(a, b, 4, rng.chance(1, 2) ? 64'hdead_beef : 64'h4, 64'hdead_beef_0004_0004)));
        page.finish();
      end
      default: return 0;
    endcase
  end else if (group == 1) begin
    if (index >= 3) return 0;
    while (page.add_tuple(source.schema_tuple(replay_config(group)))) ;
    page.finish();
  end else begin
    // Real lengths far from the expected ones, and now and then the expected one
    if (index >= 2) return 0;
    forever begin
      int lengths [$];
      for (int j = 0; j < 8; j++) lengths.push_back(rng.range(0, 10));
      if (rng.chance(1, 8)) lengths[0] = group == 2 ? 600 : 4095;
      if (lengths[0] > 600) lengths[0] = rng.range(0, 1) ? 4095 : 7;
      tuple = source.make_tuple(int'(replay_config(group).prefix[7:0]), lengths);
      if (tuple.size() > 700) tuple = tuple[0 : rng.range(0, 20)];
      if (!page.add_tuple(tuple)) break;
    end
    page.finish();
  end
  return 1;
endfunction
