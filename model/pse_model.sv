// Reference model of the page scan and filter engine, with page and tuple generators.
package pse_model;

  typedef bit [127:0] record_t;
  typedef byte unsigned page_t [4096];
  typedef byte unsigned bytes_t [$];

  localparam int PAGE_BYTES = 4096;
  localparam int PAGE_WORDS = 128;

  // RECORD KINDS AND STATUS
  localparam bit [3:0] KIND_MATCH    = 4'd1;
  localparam bit [3:0] KIND_PAGE_END = 4'd2;

  localparam int STATUS_GOOD       = 0;
  localparam int STATUS_FRAMING    = 1;
  localparam int STATUS_BAD_HEADER = 2;

  // FIELD DESCRIPTOR
  localparam bit [2:0] OP_TRUE  = 3'd0;
  localparam bit [2:0] OP_EQ    = 3'd1;
  localparam bit [2:0] OP_NE    = 3'd2;
  localparam bit [2:0] OP_LT    = 3'd3;
  localparam bit [2:0] OP_LE    = 3'd4;
  localparam bit [2:0] OP_GT    = 3'd5;
  localparam bit [2:0] OP_GE    = 3'd6;
  localparam bit [2:0] OP_FALSE = 3'd7;

  localparam bit [1:0] LP_UNUSED   = 2'd0;
  localparam bit [1:0] LP_NORMAL   = 2'd1;
  localparam bit [1:0] LP_REDIRECT = 2'd2;
  localparam bit [1:0] LP_DEAD     = 2'd3;

  // Programmed register image, as written over AXI
  typedef struct {
    bit [31:0] prefix;
    bit [31:0] explen [8];
    bit [31:0] field_a;
    bit [63:0] const_a;
    bit [31:0] field_b;
    bit [63:0] const_b;
  } config_t;

  typedef struct {
    int status;
    int tuples;
    int matched;
    int skipped;
    int bad;
    int replays;
    int malformed;
  } page_counts_t;

  // REGISTER MASKS
  function automatic bit [31:0] register_mask(int unsigned address);
    if (address == 'h010) return 32'h0000_01ff;
    if (address >= 'h020 && address <= 'h03c) return 32'h0000_0fff;
    if (address == 'h040 || address == 'h050) return 32'h0007_ffff;
    if (address == 'h044 || address == 'h048 || address == 'h054 || address == 'h058) return 32'hffff_ffff;
    return 0;
  endfunction

  function automatic config_t config_masked(config_t cfg);
    config_t masked = cfg;
    masked.prefix  = cfg.prefix & register_mask('h010);
    foreach (masked.explen[j]) masked.explen[j] = cfg.explen[j] & register_mask('h020);
    masked.field_a = cfg.field_a & register_mask('h040);
    masked.field_b = cfg.field_b & register_mask('h050);
    return masked;
  endfunction

  function automatic bit configs_equal(config_t one, config_t two);
    one = config_masked(one);
    two = config_masked(two);
    if (one.prefix != two.prefix || one.field_a != two.field_a || one.field_b != two.field_b) return 0;
    if (one.const_a != two.const_a || one.const_b != two.const_b) return 0;
    foreach (one.explen[j]) if (one.explen[j] != two.explen[j]) return 0;
    return 1;
  endfunction

  function automatic config_t empty_config();
    config_t cfg;
    cfg.prefix = 0;
    foreach (cfg.explen[j]) cfg.explen[j] = 0;
    cfg.field_a = 0;
    cfg.const_a = 0;
    cfg.field_b = 0;
    cfg.const_b = 0;
    return cfg;
  endfunction

  function automatic bit [31:0] field_descriptor(bit kind, int width, int index, bit is_signed, int offset, bit [2:0] op);
    bit [31:0] descriptor = 0;
    descriptor[0]     = kind;
    descriptor[3:1]   = 3'(width - 1);
    descriptor[6:4]   = 3'(index);
    descriptor[7]     = is_signed;
    descriptor[15:8]  = 8'(offset);
    descriptor[18:16] = op;
    return descriptor;
  endfunction

  function automatic bit field_is_read(bit [31:0] descriptor);
    return descriptor[18:16] != OP_TRUE && descriptor[18:16] != OP_FALSE;
  endfunction

  // Highest variable field index that a read field uses, or -1
  function automatic int highest_header(config_t cfg);
    int k = -1;
    if (field_is_read(cfg.field_a) && cfg.field_a[0]) k = int'(cfg.field_a[6:4]);
    if (field_is_read(cfg.field_b) && cfg.field_b[0] && int'(cfg.field_b[6:4]) > k) k = int'(cfg.field_b[6:4]);
    return k;
  endfunction

  // VALUE AND COMPARE
  function automatic bit [63:0] extend(bit [63:0] raw, int width, bit is_signed);
    bit [63:0] low_mask;
    if (width <= 0) return 0;
    if (width >= 8) return raw;
    low_mask = (64'd1 << (8 * width)) - 1;
    raw &= low_mask;
    if (is_signed && raw[8 * width - 1]) raw |= ~low_mask;
    return raw;
  endfunction

  function automatic bit compare(bit [63:0] value, bit [63:0] constant, bit [2:0] op, bit is_signed);
    logic signed [63:0] signed_value = value;
    logic signed [63:0] signed_constant = constant;
    case (op)
      OP_TRUE:  return 1;
      OP_EQ:    return value == constant;
      OP_NE:    return value != constant;
      OP_LT:    return is_signed ? signed_value < signed_constant : value < constant;
      OP_LE:    return is_signed ? signed_value <= signed_constant : value <= constant;
      OP_GT:    return is_signed ? signed_value > signed_constant : value > constant;
      OP_GE:    return is_signed ? signed_value >= signed_constant : value >= constant;
      default:  return 0;
    endcase
  endfunction

  function automatic int read_u16(ref page_t page, input int address);
    return int'(page[address]) | (int'(page[address + 1]) << 8);
  endfunction

  function automatic bit [31:0] read_u32(ref page_t page, input int address);
    return {page[address + 3], page[address + 2], page[address + 1], page[address]};
  endfunction

  function automatic bit [63:0] read_value(ref page_t page, input int address, input int width, input bit is_signed);
    bit [63:0] raw = 0;
    for (int i = 0; i < width && i < 8; i++) raw[8 * i +: 8] = page[address + i];
    return extend(raw, width < 8 ? width : 8, is_signed);
  endfunction

  // TUPLE EVALUATION
  typedef struct {
    bit match;
    bit replayed;
    bit malformed;
    bit [63:0] value_a;
  } tuple_result_t;

  function automatic tuple_result_t evaluate_tuple(ref page_t page, input config_t cfg, input int start, input int length);
    tuple_result_t result = '{default: 0};
    int prefix_len = int'(cfg.prefix[7:0]);
    int k_max = highest_header(cfg);
    int data_at [8];
    int data_len [8];
    bit [31:0] fields [2];
    bit [63:0] constants [2];
    bit results [2];
    bit [63:0] values [2];

    fields[0] = cfg.field_a;
    fields[1] = cfg.field_b;
    constants[0] = cfg.const_a;
    constants[1] = cfg.const_b;
    foreach (data_at[j]) begin
      data_at[j] = 0;
      data_len[j] = 0;
    end

    // Predicted path, then replay on any disagreeing header
    if (k_max >= 0) begin
      bit predicted = 1;
      int place = prefix_len;
      for (int j = 0; j <= k_max; j++) begin
        int expected = int'(cfg.explen[j][11:0]);
        if (place + 2 > length || read_u16(page, start + place) != expected) begin
          predicted = 0;
          break;
        end
        data_at[j] = place + 2;
        data_len[j] = expected;
        place += 2 + expected;
      end

      if (!predicted) begin
        result.replayed = 1;
        place = prefix_len;
        for (int j = 0; j <= k_max; j++) begin
          if (place + 2 > length) begin
            result.malformed = 1;
            break;
          end
          data_at[j] = place + 2;
          data_len[j] = read_u16(page, start + place);
          place += 2 + data_len[j];
        end
      end
    end

    // Field values
    foreach (fields[f]) begin
      bit [31:0] descriptor = fields[f];
      values[f] = 0;
      results[f] = compare(0, 0, descriptor[18:16], 0);
      if (field_is_read(descriptor) && !result.malformed) begin
        if (!descriptor[0]) begin
          int width = int'(descriptor[3:1]) + 1;
          int offset = int'(descriptor[15:8]);
          if (offset + width > length) result.malformed = 1;
          else values[f] = read_value(page, start + offset, width, descriptor[7]);
        end else begin
          int k = int'(descriptor[6:4]);
          if (data_at[k] + data_len[k] > length) result.malformed = 1;
          else values[f] = read_value(page, start + data_at[k], data_len[k] < 8 ? data_len[k] : 8, descriptor[7]);
        end
        results[f] = compare(values[f], constants[f], descriptor[18:16], descriptor[7]);
      end
    end

    result.value_a = field_is_read(cfg.field_a) ? values[0] : 64'd0;
    result.match = !result.malformed && (cfg.prefix[8] ? (results[0] || results[1]) : (results[0] && results[1]));
    return result;
  endfunction

  // RECORDS
  function automatic record_t match_record(bit [31:0] seq, int lp_number, int lp_off, bit replayed, bit [63:0] value_a);
    record_t record = 0;
    record[3:0]    = KIND_MATCH;
    record[6]      = replayed;
    record[39:8]   = seq;
    record[49:40]  = 10'(lp_number);
    record[61:50]  = 12'(lp_off);
    record[127:64] = value_a;
    return record;
  endfunction

  function automatic record_t page_end_record(bit [31:0] seq, page_counts_t counts);
    record_t record = 0;
    record[3:0]    = KIND_PAGE_END;
    record[39:8]   = seq;
    record[43:40]  = 4'(counts.status);
    record[53:44]  = 10'(counts.tuples);
    record[63:54]  = 10'(counts.matched);
    record[73:64]  = 10'(counts.skipped);
    record[83:74]  = 10'(counts.bad);
    record[93:84]  = 10'(counts.replays);
    record[103:94] = 10'(counts.malformed);
    return record;
  endfunction

  function automatic page_counts_t zero_counts(int status);
    page_counts_t counts = '{default: 0};
    counts.status = status;
    return counts;
  endfunction

  function automatic page_counts_t counts_of(record_t record);
    page_counts_t counts;
    counts.status    = int'(record[43:40]);
    counts.tuples    = int'(record[53:44]);
    counts.matched   = int'(record[63:54]);
    counts.skipped   = int'(record[73:64]);
    counts.bad       = int'(record[83:74]);
    counts.replays   = int'(record[93:84]);
    counts.malformed = int'(record[103:94]);
    return counts;
  endfunction

  function automatic bit header_good(int pd_lower);
    return pd_lower >= 24 && pd_lower <= PAGE_BYTES && pd_lower % 4 == 0;
  endfunction

  // Every record of one good-framed page, match records in line-pointer order, then the page end
  function automatic void evaluate_page(ref page_t page, input config_t cfg, input bit [31:0] seq,
                                        ref record_t records [$], output page_counts_t counts);
    int pd_lower = read_u16(page, 12);
    records.delete();
    counts = zero_counts(STATUS_GOOD);
    if (!header_good(pd_lower)) begin
      counts.status = STATUS_BAD_HEADER;
      records.push_back(page_end_record(seq, counts));
      return;
    end

    for (int n = 0; n < (pd_lower - 24) / 4; n++) begin
      bit [31:0] lp = read_u32(page, 24 + 4 * n);
      int lp_off = int'(lp[14:0]);
      int lp_len = int'(lp[31:17]);
      if (lp[16:15] != LP_NORMAL) begin
        counts.skipped++;
      end else if (lp_off < pd_lower || lp_off + lp_len > PAGE_BYTES) begin
        counts.bad++;
      end else begin
        tuple_result_t tuple = evaluate_tuple(page, cfg, lp_off, lp_len);
        counts.tuples++;
        if (tuple.replayed) counts.replays++;
        if (tuple.malformed) counts.malformed++;
        if (tuple.match) begin
          counts.matched++;
          records.push_back(match_record(seq, n, lp_off, tuple.replayed, tuple.value_a));
        end
      end
    end
    records.push_back(page_end_record(seq, counts));
  endfunction

  function automatic void framing_page(bit [31:0] seq, ref record_t records [$]);
    records.delete();
    records.push_back(page_end_record(seq, zero_counts(STATUS_FRAMING)));
  endfunction

  function automatic bit [255:0] page_word(ref page_t page, input int w);
    bit [255:0] word;
    for (int i = 0; i < 32; i++) word[8 * i +: 8] = page[32 * w + i];
    return word;
  endfunction

  function automatic string record_text(record_t record);
    if (record[3:0] == KIND_MATCH)
      return $sformatf("match seq %0d lane %0d lp %0d off %0d replay %0d value %h", record[39:8], record[5:4], record[49:40], record[61:50], record[6], record[127:64]);
    if (record[3:0] == KIND_PAGE_END)
      return $sformatf("end seq %0d lane %0d status %0d tuples %0d matched %0d skipped %0d bad %0d replays %0d malformed %0d",
                       record[39:8], record[5:4], record[43:40], record[53:44], record[63:54], record[73:64], record[83:74], record[93:84], record[103:94]);
    return $sformatf("kind %0d raw %h", record[3:0], record);
  endfunction

  // RANDOM NUMBERS
  // A generator of its own, so that both simulators draw the same stimulus from one seed
  class pse_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int numerator, int denominator);
      return below(denominator) < numerator;
    endfunction

    function bit [63:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // PAGE BUILDER
  // Tuples are placed downwards from the page end and line pointers upwards from byte 24
  class page_builder;
    page_t bytes;
    int lp_count;
    int tail;

    function void start(pse_random rng, bit clear_space = 0);
      foreach (bytes[i]) bytes[i] = clear_space ? 8'd0 : 8'(rng.next());
      lp_count = 0;
      tail = PAGE_BYTES;
    endfunction

    function int free_bytes();
      return tail - (24 + 4 * lp_count);
    endfunction

    function void put_u16(int address, int value);
      bytes[address] = 8'(value);
      bytes[address + 1] = 8'(value >> 8);
    endfunction

    function void put_u32(int address, bit [31:0] value);
      for (int i = 0; i < 4; i++) bytes[address + i] = value[8 * i +: 8];
    endfunction

    function void put_bytes(int address, bytes_t data);
      foreach (data[i]) bytes[(address + i) % PAGE_BYTES] = data[i];
    endfunction

    function void add_lp(bit [31:0] lp);
      put_u32(24 + 4 * lp_count, lp);
      lp_count++;
    endfunction

    function void add_pointer(int off, int len, bit [1:0] flags);
      add_lp(line_pointer(off, len, flags));
    endfunction

    // Place a normal tuple, or return 0 when the page is full
    function bit add_tuple(bytes_t tuple);
      if (tuple.size() + 4 > free_bytes()) return 0;
      tail -= tuple.size();
      put_bytes(tail, tuple);
      add_pointer(tail, tuple.size(), LP_NORMAL);
      return 1;
    endfunction

    function void finish();
      set_pd_lower(24 + 4 * lp_count);
    endfunction

    function void set_pd_lower(int value);
      put_u16(12, value);
    endfunction

    function bit [255:0] word(int w);
      bit [255:0] data;
      for (int i = 0; i < 32; i++) data[8 * i +: 8] = bytes[32 * w + i];
      return data;
    endfunction
  endclass

  function automatic bit [31:0] line_pointer(int off, int len, bit [1:0] flags);
    bit [31:0] lp;
    lp[14:0]  = 15'(off);
    lp[16:15] = flags;
    lp[31:17] = 15'(len);
    return lp;
  endfunction

  // WORKLOAD SCHEMA
  // order_id (4 bytes at 0), quantity (2 at 4), flags (2 at 6), then customer code (6),
  // price (8, signed) and a free-text note of varying length
  localparam int WORKLOAD_PREFIX = 8;
  localparam int WORKLOAD_CODE   = 6;
  localparam int WORKLOAD_PRICE  = 8;
  localparam int WORKLOAD_NOTE   = 4;

  function automatic config_t workload_config();
    config_t cfg = empty_config();
    cfg.prefix = WORKLOAD_PREFIX;
    cfg.explen[0] = WORKLOAD_CODE;
    cfg.explen[1] = WORKLOAD_PRICE;
    cfg.explen[2] = WORKLOAD_NOTE;
    cfg.field_a = field_descriptor(1, 8, 1, 1, 0, OP_LT);
    cfg.const_a = 64'sd600_000;
    cfg.field_b = field_descriptor(0, 2, 0, 0, 4, OP_GE);
    cfg.const_b = 64'd96;
    return cfg;
  endfunction

  // GENERATORS
  // Tuples, pages and configurations drawn from one random stream
  class pse_generator;
    pse_random rng;

    function new(bit [63:0] seed);
      rng = new(seed);
    endfunction

    // A tuple of a fixed prefix and variable fields with the given lengths. Small data
    // bytes are common, so that equal compares happen.
    function bytes_t make_tuple(int prefix_len, int lengths [$]);
      bytes_t tuple;
      for (int i = 0; i < prefix_len; i++) tuple.push_back(data_byte());
      foreach (lengths[j]) begin
        tuple.push_back(8'(lengths[j]));
        tuple.push_back(8'(lengths[j] >> 8));
        for (int i = 0; i < lengths[j]; i++) tuple.push_back(data_byte());
      end
      return tuple;
    endfunction

    function byte unsigned data_byte();
      return rng.chance(1, 4) ? 8'(rng.below(2)) : 8'(rng.next());
    endfunction

    // One workload tuple of about mean_bytes. A mispredicted one has a code or a price of
    // another length.
    function bytes_t workload_tuple(int mean_bytes, bit mispredict);
      int fixed_part = WORKLOAD_PREFIX + 2 + WORKLOAD_CODE + 2 + WORKLOAD_PRICE + 2;
      int note_mean = mean_bytes - fixed_part;
      int spread = note_mean < 8 ? note_mean : 8;
      int code_len = WORKLOAD_CODE;
      int price_len = WORKLOAD_PRICE;
      int note_len;
      bytes_t tuple;
      bit [63:0] price;

      if (spread < 0) spread = 0;
      note_len = note_mean + rng.range(-spread, spread);
      if (mispredict) begin
        if (rng.chance(1, 2)) code_len = rng.chance(1, 2) ? rng.range(0, 5) : rng.range(7, 12);
        else price_len = rng.range(1, 7);
        note_len -= (code_len - WORKLOAD_CODE) + (price_len - WORKLOAD_PRICE);
      end
      if (note_len < 0) note_len = 0;

      for (int i = 0; i < 4; i++) tuple.push_back(8'(rng.next()));
      tuple.push_back(8'(rng.below(256)));
      tuple.push_back(8'(rng.below(2)));
      tuple.push_back(8'(rng.next()));
      tuple.push_back(8'(rng.next()));
      tuple.push_back(8'(code_len));
      tuple.push_back(8'(0));
      for (int i = 0; i < code_len; i++) tuple.push_back(8'(65 + rng.below(26)));
      tuple.push_back(8'(price_len));
      tuple.push_back(8'(0));
      price = 64'(rng.range(-200_000, 2_000_000));
      for (int i = 0; i < price_len; i++) tuple.push_back(price[8 * i +: 8]);
      tuple.push_back(8'(note_len));
      tuple.push_back(8'(note_len >> 8));
      for (int i = 0; i < note_len; i++) tuple.push_back(8'(97 + rng.below(26)));
      return tuple;
    endfunction

    function void workload_page(page_builder page, int mean_bytes);
      page.start(rng, 1);
      forever begin
        bytes_t tuple = workload_tuple(mean_bytes, rng.chance(1, 8));
        if (!page.add_tuple(tuple)) break;
      end
      page.finish();
    endfunction

    // A random configuration, mostly readable and sometimes odd
    function config_t random_config();
      config_t cfg = empty_config();
      cfg.prefix = rng.range(0, 3) == 0 ? rng.range(0, 40) : rng.range(2, 16);
      cfg.prefix[8] = rng.chance(1, 3);
      foreach (cfg.explen[j]) cfg.explen[j] = rng.chance(1, 10) ? rng.range(0, 40) : rng.range(0, 12);
      cfg.field_a = random_field(cfg.prefix[7:0]);
      cfg.field_b = random_field(cfg.prefix[7:0]);
      cfg.const_a = random_constant();
      cfg.const_b = random_constant();
      return cfg;
    endfunction

    function bit [31:0] random_field(int prefix_len);
      bit kind = rng.chance(1, 2);
      int width = rng.range(1, 8);
      int offset = prefix_len > width && rng.chance(4, 5) ? rng.range(0, prefix_len - width) : rng.range(0, 48);
      bit [2:0] op = rng.chance(1, 8) ? (rng.chance(1, 2) ? OP_TRUE : OP_FALSE) : 3'(rng.range(1, 6));
      bit [31:0] descriptor = field_descriptor(kind, width, rng.chance(2, 3) ? rng.range(0, 2) : rng.range(0, 7), rng.chance(1, 2), offset, op);
      // Unused descriptor bits carry noise, which the engine must ignore
      if (rng.chance(1, 4)) begin
        if (kind) begin
          descriptor[3:1] = 3'(rng.next());
          descriptor[15:8] = 8'(rng.next());
        end else begin
          descriptor[6:4] = 3'(rng.next());
        end
      end
      return descriptor;
    endfunction

    function bit [63:0] random_constant();
      case (rng.below(4))
        0: return 64'(rng.below(3));
        1: return 64'(rng.range(-128, 127));
        2: return {32'd0, rng.next()};
        default: return rng.wide();
      endcase
    endfunction

    // A tuple shaped by the configuration, with headers as predicted, off by some, or cut short
    function bytes_t schema_tuple(config_t cfg);
      int lengths [$];
      int fields = rng.chance(7, 8) ? 8 : rng.range(0, 7);
      int shifted = rng.chance(1, 4) ? rng.range(0, 7) : -1;
      bytes_t tuple;
      for (int j = 0; j < fields; j++) begin
        int x = int'(cfg.explen[j][11:0]);
        lengths.push_back(j == shifted ? rng.range(0, x + 12) : x);
      end
      tuple = make_tuple(int'(cfg.prefix[7:0]), lengths);
      if (rng.chance(1, 10) && tuple.size() > 0) tuple = tuple[0 : rng.range(0, tuple.size() - 1)];
      if (tuple.size() > 600) tuple = tuple[0 : 599];
      return tuple;
    endfunction

    // A page of schema tuples with every kind of line pointer and some out of bounds
    function void random_page(page_builder page, config_t cfg);
      int budget = rng.chance(1, 4) ? rng.range(0, 20) : rng.range(20, 1000);
      page.start(rng, rng.chance(1, 2));
      for (int i = 0; i < budget; i++) begin
        int pick = rng.below(20);
        if (page.free_bytes() < 8) break;
        if (pick == 0) page.add_pointer(rng.below(1 << 15), rng.below(1 << 15), LP_UNUSED);
        else if (pick == 1) page.add_pointer(rng.below(4096), 0, LP_REDIRECT);
        else if (pick == 2) page.add_pointer(page.tail, rng.range(1, 64), LP_DEAD);
        else if (pick == 3) page.add_pointer(rng.chance(1, 4) ? rng.range(4097, 32767) : rng.range(0, 4095), rng.below(64), LP_NORMAL);
        else if (pick == 4) page.add_pointer(4095 - rng.below(80), rng.below(80), LP_NORMAL);
        else if (pick == 5 && page.tail < PAGE_BYTES) page.add_pointer(page.tail, PAGE_BYTES - page.tail, LP_NORMAL);
        else if (!page.add_tuple(schema_tuple(cfg))) break;
      end
      page.finish();
      if (rng.chance(1, 30)) page.set_pd_lower(rng.range(0, 4200));
      else if (rng.chance(1, 30)) page.set_pd_lower(24 + 4 * page.lp_count + rng.range(1, 3));
    endfunction
  endclass

endpackage
