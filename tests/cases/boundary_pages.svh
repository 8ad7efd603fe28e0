localparam int BOUNDARY_GROUPS = 3;

function automatic config_t boundary_config(int group);
  config_t cfg = empty_config();
  if (group == 0) begin
    // Fixed field at byte 40, and variable field 1 of expected length 0
    cfg.prefix = 8;
    cfg.explen[0] = 4;
    cfg.explen[1] = 0;
    cfg.field_a = field_descriptor(0, 8, 0, 0, 40, OP_GE);
    cfg.const_a = 64'h0000_0000_0000_0100;
    cfg.field_b = field_descriptor(1, 1, 1, 0, 0, OP_EQ);
    cfg.const_b = 0;
  end else if (group == 1) begin
    // Fixed field at byte 28 and variable field 0, either enough
    cfg.prefix = 32'h100 | 36;
    cfg.explen[0] = 2;
    cfg.field_a = field_descriptor(0, 8, 0, 1, 28, OP_LT);
    cfg.const_a = 64'sd0;
    cfg.field_b = field_descriptor(1, 1, 0, 0, 0, OP_GE);
    cfg.const_b = 64'h8000;
  end else begin
    // Two 8-byte fixed fields, each equal to all ones
    cfg.prefix = 16;
    cfg.field_a = field_descriptor(0, 8, 0, 0, 0, OP_EQ);
    cfg.const_a = '1;
    cfg.field_b = field_descriptor(0, 8, 0, 0, 8, OP_EQ);
    cfg.const_b = '1;
  end
  return cfg;
endfunction

// Group 0 tuple, with its value at byte 40 where it fits
function automatic bytes_t boundary_tuple(pse_generator source, int total, int field0_len, int field1_len, bit [63:0] value);
  int lengths [$];
  bytes_t tuple;
  lengths.push_back(field0_len);
  lengths.push_back(field1_len);
  tuple = source.make_tuple(8, lengths);
  while (tuple.size() < total) tuple.push_back(8'(source.rng.next()));
  if (tuple.size() > total) tuple = tuple[0 : total - 1];
  for (int i = 0; i < 8 && 40 + i < total; i++) tuple[40 + i] = value[8 * i +: 8];
  return tuple;
endfunction

// Group 2 tuple: field A's value, then field B's, little-endian
function automatic bytes_t value_pair_tuple(bit [63:0] value_a, bit [63:0] value_b);
  bytes_t tuple;
  for (int i = 0; i < 8; i++) tuple.push_back(value_a[8 * i +: 8]);
  for (int i = 0; i < 8; i++) tuple.push_back(value_b[8 * i +: 8]);
  return tuple;
endfunction

// Page index of a group, or 0 past the last one. A page sent several times (copies)
// reaches both slots of every lane.
function automatic bit boundary_page(int group, int index, page_builder page, output int copies);
  pse_generator source = new(1000 * group + index);
  pse_random rng = source.rng;
  int pd_lower;
  copies = 1;
  page.start(rng, 0);

  if (group == 0) begin
    case (index)
      // Header limits
      0: page.set_pd_lower(20);
      1: page.set_pd_lower(24);
      2: begin
        void'(page.add_tuple(boundary_tuple(source, 56, 4, 0, 64'h1234)));
        page.finish();
      end
      3: page.set_pd_lower(4100);
      4: page.set_pd_lower(26);
      5: page.set_pd_lower(4094);
      6: page.set_pd_lower(0);
      7: page.set_pd_lower(16'hffff);

      // pd_lower 4092 with 1017 line pointers and four bytes of tuple space
      8: begin
        for (int n = 0; n < 1017; n++) begin
          case (n % 7)
            0: page.add_pointer(4092, 4, LP_NORMAL);
            1: page.add_pointer(4091, 4, LP_NORMAL);
            2: page.add_pointer(4092, 5, LP_NORMAL);
            3: page.add_pointer(4092, 3, LP_NORMAL);
            4: page.add_pointer(rng.below(1 << 15), rng.below(1 << 15), LP_UNUSED);
            5: page.add_pointer(rng.below(4096), 0, LP_REDIRECT);
            default: page.add_pointer(4092, 4, LP_DEAD);
          endcase
        end
        page.finish();
      end

      // pd_lower 4096 with 1018 line pointers, none in bounds
      9: begin
        for (int n = 0; n < 1018; n++) begin
          case (n % 4)
            0: page.add_pointer(rng.below(4096), rng.below(64), LP_NORMAL);
            1: page.add_pointer(rng.below(1 << 15), rng.below(1 << 15), LP_UNUSED);
            2: page.add_pointer(rng.below(4096), 0, LP_REDIRECT);
            default: page.add_pointer(rng.below(4096), rng.range(1, 64), LP_DEAD);
          endcase
        end
        page.finish();
      end

      // Every flag value, offsets around pd_lower and ends around 4096
      10: begin
        pd_lower = 24 + 4 * 12;
        page.add_pointer(0, 0, LP_UNUSED);
        page.add_pointer(12345, 777, LP_UNUSED);
        page.add_pointer(2000, 0, LP_REDIRECT);
        page.add_pointer(3000, 60, LP_DEAD);
        page.add_pointer(pd_lower - 1, 56, LP_NORMAL);
        page.add_pointer(pd_lower, 56, LP_NORMAL);
        page.add_pointer(4095 - 56, 56, LP_NORMAL);
        page.add_pointer(4096 - 56, 56, LP_NORMAL);
        page.add_pointer(4097 - 56, 56, LP_NORMAL);
        page.add_pointer(4096 - 1, 1, LP_NORMAL);
        page.add_pointer(4096, 1, LP_NORMAL);
        page.add_pointer(32767, 32767, LP_NORMAL);
        page.put_bytes(pd_lower, boundary_tuple(source, 56, 4, 0, 64'h200));
        page.put_bytes(4095 - 56, boundary_tuple(source, 56, 4, 0, 64'h300));
        page.put_bytes(4096 - 56, boundary_tuple(source, 56, 4, 0, 64'h400));
        page.finish();
      end

      // lp_off 4064 with lp_len 64 runs past the page and must not read the other slot
      11: begin
        page.add_pointer(4064, 64, LP_NORMAL);
        page.add_pointer(4032, 64, LP_NORMAL);
        page.add_pointer(4064, 32, LP_NORMAL);
        page.put_bytes(4032, boundary_tuple(source, 64, 4, 0, 64'h1_0000));
        page.finish();
        copies = 8;
      end

      // Fixed field past the tuple end, and variable fields of length 0 or past the end
      12: begin
        for (int total = 40; total <= 50; total++) void'(page.add_tuple(boundary_tuple(source, total, 4, 0, 64'h500 + total)));
        void'(page.add_tuple(boundary_tuple(source, 56, 4, 3, 64'h600)));
        void'(page.add_tuple(boundary_tuple(source, 56, 4, 0, 64'hff)));
        void'(page.add_tuple(boundary_tuple(source, 56, 0, 0, 64'h700)));
        void'(page.add_tuple(boundary_tuple(source, 16, 4, 0, 64'h800)));
        void'(page.add_tuple(boundary_tuple(source, 15, 4, 0, 64'h800)));
        void'(page.add_tuple(boundary_tuple(source, 14, 4, 0, 64'h800)));
        void'(page.add_tuple(boundary_tuple(source, 48, 36, 0, 64'h900)));
        void'(page.add_tuple(boundary_tuple(source, 60, 48, 0, 64'h900)));
        page.add_pointer(page.tail, 0, LP_NORMAL);
        page.finish();
      end

      // A page packed with the shortest tuples
      13: begin
        while (page.add_tuple(boundary_tuple(source, 48, 4, 0, 64'(rng.below(1024))))) ;
        page.finish();
      end
      default: return 0;
    endcase
  end else if (group == 1) begin
    case (index)
      // Tuples that end exactly at byte 4095, with the field in the last 8 bytes
      0: begin
        page.put_bytes(4052, source.make_tuple(36, '{2}));
        page.put_bytes(4092, '{8'h02, 8'h00, 8'hff, 8'h7f});
        page.add_pointer(4096 - 36, 36, LP_NORMAL);
        page.add_pointer(4096 - 40, 40, LP_NORMAL);
        page.add_pointer(4096 - 44, 44, LP_NORMAL);
        page.add_pointer(4096 - 44, 40, LP_NORMAL);
        page.add_pointer(4088 - 36, 44, LP_NORMAL);
        page.add_pointer(4095 - 40, 40, LP_NORMAL);
        page.finish();
        copies = 8;
      end
      // Tuples at every alignment across the last window of the page
      1: begin
        for (int start = 4096 - 48; start <= 4096 - 36; start++) page.add_pointer(start, 4096 - start, LP_NORMAL);
        for (int start = 4096 - 48; start <= 4096 - 36; start++) page.add_pointer(start, 36, LP_NORMAL);
        page.finish();
        copies = 4;
      end
      2: begin
        while (page.add_tuple(source.schema_tuple(boundary_config(1)))) ;
        page.finish();
      end
      default: return 0;
    endcase
  end else begin
    // Every bit of both values, set in a matching tuple and cleared alone in a
    // tuple that must not match, so that a bit lost or stuck on a cursor's way
    // to the compare changes a record. Pages 1 to 3 start with one to three
    // more matching tuples, which moves each kind onto other cursors, and
    // each page is sent four times.
    if (index > 3) return 0;
    repeat (index) void'(page.add_tuple(value_pair_tuple('1, '1)));
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      bit [63:0] cleared = ~(64'd1 << bit_index);
      void'(page.add_tuple(value_pair_tuple('1, '1)));
      void'(page.add_tuple(value_pair_tuple(cleared, '1)));
      void'(page.add_tuple(value_pair_tuple('1, cleared)));
    end
    page.finish();
    copies = 4;
  end
  return 1;
endfunction
