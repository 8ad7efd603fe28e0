// Lane partition: two page slots, line-pointer walker, cursors, predicate and result packer.
module pse_lane #(
  parameter int CURSORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  input  logic         fill_slot,
  input  logic [6:0]   fill_word,
  input  logic [255:0] fill_data,
  input  logic [31:0]  fill_seq,
  input  logic         fill_bad,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_credit,
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         slot_release,
  output logic         slot_index,
  output logic         evt_page,
  output logic         evt_tuple,
  output logic         evt_match,
  output logic         evt_replay,
  output logic         evt_malformed,
  output logic         evt_skip,
  output logic         evt_bad_lp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Reader 0 is the walker, readers 1 to CURSORS the cursors
  localparam int READERS = CURSORS + 1;

  // A replay holds the oldest tuple about 24 cycles, in which the other
  // cursors retire about 5 tuples, so the reorder buffer holds two a cursor.
  localparam int ENTRIES   = 2 * CURSORS;
  localparam int TAG_WIDTH = $clog2(ENTRIES);

  // CONFIGURATION
  logic                     combine;
  logic [3:0]               header_count;
  logic                     field_a_fixed;
  logic                     field_a_variable;
  logic [2:0]               field_a_index;
  logic [7:0]               field_a_offset;
  logic [3:0]               field_a_width;
  logic [8:0]               field_a_end;
  logic                     field_a_signed;
  logic [2:0]               field_a_op;
  logic [63:0]              constant_a;
  logic                     field_b_fixed;
  logic                     field_b_variable;
  logic [2:0]               field_b_index;
  logic [7:0]               field_b_offset;
  logic [3:0]               field_b_width;
  logic [8:0]               field_b_end;
  logic                     field_b_signed;
  logic [2:0]               field_b_op;
  logic [63:0]              constant_b;
  logic [7:0]               header_has_data;
  logic [7:0][11:0]         expected_length;
  logic [7:0][12:0]         header_position;

  // FILL
  logic                     write_valid;
  logic [7:0]               write_row;
  logic [255:0]             write_data;
  logic                     page_filled;
  logic                     page_slot;
  logic [31:0]              page_seq;
  logic                     page_bad;

  // BANK READS
  logic [READERS-1:0]       request_valid;
  logic [READERS-1:0]       request_slot;
  logic [READERS-1:0][8:0]  request_word;
  logic [READERS-1:0]       request_buffer;
  logic [READERS-1:0]       grant;
  logic                     bank_enable;
  logic                     bank_write;
  logic [3:0][7:0]          bank_row;
  logic                     read_buffer;
  logic [1:0]               read_rotate;
  logic [3:0][63:0]         bank_data;
  logic [READERS-1:0]       deliver;
  logic                     deliver_buffer;
  logic [255:0]             window;

  // DISPATCH
  logic [CURSORS-1:0]       cursor_idle;
  logic [CURSORS-1:0]       dispatch;
  logic                     tuple_slot;
  logic [11:0]              tuple_offset;
  logic [11:0]              tuple_length;

  // REORDER BUFFER
  logic                     reorder_full;
  logic [TAG_WIDTH-1:0]     reorder_tail;
  logic                     allocate;
  logic                     allocate_page_end;
  logic                     allocate_slot;
  logic [9:0]               allocate_number;
  logic [11:0]              allocate_offset;
  logic [1:0]               page_status;
  logic [9:0]               page_tuples;
  logic [9:0]               page_skipped;
  logic [9:0]               page_bad_count;

  // PREDICATE
  logic [CURSORS-1:0]       result_valid;
  logic [CURSORS-1:0][TAG_WIDTH-1:0] result_tag;
  logic [CURSORS-1:0][63:0] result_a;
  logic [CURSORS-1:0][3:0]  result_a_bytes;
  logic [CURSORS-1:0][63:0] result_b;
  logic [CURSORS-1:0][3:0]  result_b_bytes;
  logic [CURSORS-1:0]       result_malformed;
  logic [CURSORS-1:0]       result_replayed;
  logic [CURSORS-1:0]       result_grant;
  logic                     done_valid;
  logic [TAG_WIDTH-1:0]     done_tag;
  logic                     done_match;
  logic                     done_replayed;
  logic                     done_malformed;
  logic [63:0]              done_value;

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  pse_lane_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .combine          (combine),
    .header_count     (header_count),
    .field_a_fixed    (field_a_fixed),
    .field_a_variable (field_a_variable),
    .field_a_index    (field_a_index),
    .field_a_offset   (field_a_offset),
    .field_a_width    (field_a_width),
    .field_a_end      (field_a_end),
    .field_a_signed   (field_a_signed),
    .field_a_op       (field_a_op),
    .constant_a       (constant_a),
    .field_b_fixed    (field_b_fixed),
    .field_b_variable (field_b_variable),
    .field_b_index    (field_b_index),
    .field_b_offset   (field_b_offset),
    .field_b_width    (field_b_width),
    .field_b_end      (field_b_end),
    .field_b_signed   (field_b_signed),
    .field_b_op       (field_b_op),
    .constant_b       (constant_b),
    .header_has_data  (header_has_data),
    .expected_length  (expected_length),
    .header_position  (header_position)
  );

  pse_fill_port u_fill_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_word   (fill_word),
    .fill_data   (fill_data),
    .fill_seq    (fill_seq),
    .fill_bad    (fill_bad),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .page_filled (page_filled),
    .page_slot   (page_slot),
    .page_seq    (page_seq),
    .page_bad    (page_bad)
  );

  pse_bank_arbiter #(.READERS(READERS)) u_bank_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_row      (write_row),
    .request_valid  (request_valid),
    .request_slot   (request_slot),
    .request_word   (request_word),
    .request_buffer (request_buffer),
    .grant          (grant),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .read_buffer    (read_buffer),
    .read_rotate    (read_rotate)
  );

  pse_page_bank u_page_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable),
    .write      (bank_write),
    .row        (bank_row),
    .write_data (write_data),
    .read_data  (bank_data)
  );

  pse_read_crossbar #(.READERS(READERS)) u_read_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .grant          (grant),
    .grant_buffer   (read_buffer),
    .grant_rotate   (read_rotate),
    .bank_data      (bank_data),
    .deliver        (deliver),
    .deliver_buffer (deliver_buffer),
    .window         (window)
  );

  pse_lp_walker #(.CURSORS(CURSORS)) u_lp_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .page_filled       (page_filled),
    .page_slot         (page_slot),
    .page_bad          (page_bad),
    .request_valid     (request_valid[0]),
    .request_slot      (request_slot[0]),
    .request_word      (request_word[0]),
    .request_buffer    (request_buffer[0]),
    .request_grant     (grant[0]),
    .deliver           (deliver[0]),
    .deliver_buffer    (deliver_buffer),
    .window            (window),
    .cursor_idle       (cursor_idle),
    .dispatch          (dispatch),
    .tuple_slot        (tuple_slot),
    .tuple_offset      (tuple_offset),
    .tuple_length      (tuple_length),
    .reorder_full      (reorder_full),
    .allocate          (allocate),
    .allocate_page_end (allocate_page_end),
    .allocate_slot     (allocate_slot),
    .allocate_number   (allocate_number),
    .allocate_offset   (allocate_offset),
    .page_status       (page_status),
    .page_tuples       (page_tuples),
    .page_skipped      (page_skipped),
    .page_bad_count    (page_bad_count),
    .evt_tuple         (evt_tuple),
    .evt_skip          (evt_skip),
    .evt_bad_lp        (evt_bad_lp)
  );

  for (genvar cursor = 0; cursor < CURSORS; cursor++) begin : g_cursor
    pse_cursor #(.TAG_WIDTH(TAG_WIDTH)) u_cursor (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .field_a_fixed    (field_a_fixed),
      .field_a_variable (field_a_variable),
      .field_a_index    (field_a_index),
      .field_a_offset   (field_a_offset),
      .field_a_width    (field_a_width),
      .field_a_end      (field_a_end),
      .field_b_fixed    (field_b_fixed),
      .field_b_variable (field_b_variable),
      .field_b_index    (field_b_index),
      .field_b_offset   (field_b_offset),
      .field_b_width    (field_b_width),
      .field_b_end      (field_b_end),
      .header_count     (header_count),
      .header_has_data  (header_has_data),
      .expected_length  (expected_length),
      .header_position  (header_position),
      .dispatch         (dispatch[cursor]),
      .tuple_slot       (tuple_slot),
      .tuple_offset     (tuple_offset),
      .tuple_length     (tuple_length),
      .tuple_tag        (reorder_tail),
      .idle             (cursor_idle[cursor]),
      .request_valid    (request_valid[cursor + 1]),
      .request_slot     (request_slot[cursor + 1]),
      .request_word     (request_word[cursor + 1]),
      .request_buffer   (request_buffer[cursor + 1]),
      .request_grant    (grant[cursor + 1]),
      .deliver          (deliver[cursor + 1]),
      .deliver_buffer   (deliver_buffer),
      .window           (window),
      .result_valid     (result_valid[cursor]),
      .result_tag       (result_tag[cursor]),
      .result_a         (result_a[cursor]),
      .result_a_bytes   (result_a_bytes[cursor]),
      .result_b         (result_b[cursor]),
      .result_b_bytes   (result_b_bytes[cursor]),
      .result_malformed (result_malformed[cursor]),
      .result_replayed  (result_replayed[cursor]),
      .result_grant     (result_grant[cursor])
    );
  end

  pse_predicate #(.CURSORS(CURSORS), .TAG_WIDTH(TAG_WIDTH)) u_predicate (
    .clk               (clk),
    .rst_n             (rst_n),
    .combine           (combine),
    .field_a_signed    (field_a_signed),
    .field_a_op        (field_a_op),
    .constant_a        (constant_a),
    .field_b_signed    (field_b_signed),
    .field_b_op        (field_b_op),
    .constant_b        (constant_b),
    .request_valid     (result_valid),
    .request_tag       (result_tag),
    .request_a         (result_a),
    .request_a_bytes   (result_a_bytes),
    .request_b         (result_b),
    .request_b_bytes   (result_b_bytes),
    .request_malformed (result_malformed),
    .request_replayed  (result_replayed),
    .request_grant     (result_grant),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_match        (done_match),
    .done_replayed     (done_replayed),
    .done_malformed    (done_malformed),
    .done_value        (done_value)
  );

  pse_result_packer #(.ENTRIES(ENTRIES), .TAG_WIDTH(TAG_WIDTH)) u_result_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .page_filled       (page_filled),
    .page_slot         (page_slot),
    .page_seq          (page_seq),
    .allocate          (allocate),
    .allocate_page_end (allocate_page_end),
    .allocate_slot     (allocate_slot),
    .allocate_number   (allocate_number),
    .allocate_offset   (allocate_offset),
    .page_status       (page_status),
    .page_tuples       (page_tuples),
    .page_skipped      (page_skipped),
    .page_bad          (page_bad_count),
    .reorder_full      (reorder_full),
    .reorder_tail      (reorder_tail),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_match        (done_match),
    .done_replayed     (done_replayed),
    .done_malformed    (done_malformed),
    .done_value        (done_value),
    .rec_credit        (rec_credit),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .slot_release      (slot_release),
    .slot_index        (slot_index),
    .evt_page          (evt_page),
    .evt_match         (evt_match),
    .evt_replay        (evt_replay),
    .evt_malformed     (evt_malformed)
  );

endmodule
