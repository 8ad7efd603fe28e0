// Tuple cursor: reads predicted windows, walks the length headers with replay and captures both fields.
module pse_cursor #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 field_a_fixed,
  input  logic                 field_a_variable,
  input  logic [2:0]           field_a_index,
  input  logic [7:0]           field_a_offset,
  input  logic [3:0]           field_a_width,
  input  logic [8:0]           field_a_end,
  input  logic                 field_b_fixed,
  input  logic                 field_b_variable,
  input  logic [2:0]           field_b_index,
  input  logic [7:0]           field_b_offset,
  input  logic [3:0]           field_b_width,
  input  logic [8:0]           field_b_end,
  input  logic [3:0]           header_count,
  input  logic [7:0]           header_has_data,
  input  logic [7:0][11:0]     expected_length,
  input  logic [7:0][12:0]     header_position,
  input  logic                 dispatch,
  input  logic                 tuple_slot,
  input  logic [11:0]          tuple_offset,
  input  logic [11:0]          tuple_length,
  input  logic [TAG_WIDTH-1:0] tuple_tag,
  output logic                 idle,
  output logic                 request_valid,
  output logic                 request_slot,
  output logic [8:0]           request_word,
  output logic                 request_buffer,
  input  logic                 request_grant,
  input  logic                 deliver,
  input  logic                 deliver_buffer,
  input  logic [255:0]         window,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [63:0]          result_a,
  output logic [3:0]           result_a_bytes,
  output logic [63:0]          result_b,
  output logic [3:0]           result_b_bytes,
  output logic                 result_malformed,
  output logic                 result_replayed,
  input  logic                 result_grant
);

  typedef enum logic [1:0] {
    FIXED_A,
    FIXED_B,
    HEADER
  } step_kind_t;

  typedef enum logic [1:0] {
    EMPTY,
    RESERVED,   // requested, not yet granted
    PENDING,    // granted, data on its way
    FULL
  } buffer_state_t;

  typedef struct packed {
    step_kind_t  kind;
    logic [2:0]  index;     // header number
    logic [12:0] place;     // byte offset from the tuple start
    logic        in_tuple;  // the header or fixed field lies within the tuple
    logic        last;      // final step of the walk
  } step_t;

  typedef struct packed {
    step_t      step;
    logic       buffer;
    logic [4:0] offset;  // byte offset in the window
  } queued_step_t;

  localparam int QUEUE_DEPTH = 4;

  // TUPLE
  logic                 walking_q;
  logic                 replay_q;
  logic                 slot_q;
  logic [11:0]          offset_q;
  logic [11:0]          length_q;
  logic                 header_room_q;  // the tuple can hold a header
  logic [11:0]          header_last_q;  // last place a header can start
  logic [TAG_WIDTH-1:0] tag_q;
  logic                 malformed_q;
  logic                 replayed_q;
  logic [3:0]           a_bytes_q;
  logic [3:0]           b_bytes_q;

  // PREDICTED SEQUENCE
  logic        sequence_valid_q;
  step_kind_t  sequence_kind_q;
  logic [2:0]  sequence_index_q;
  logic [12:0] sequence_place_q;
  logic [8:0]  sequence_end_q;    // end of a fixed field
  logic [3:0]  sequence_span_q;   // bytes the step reads
  logic        sequence_last_q;
  logic        first_valid;
  step_kind_t  first_kind;
  logic        first_last;
  logic        following_valid;
  step_kind_t  following_kind;
  logic [2:0]  following_index;
  logic        following_last;
  step_kind_t  next_kind;
  logic [2:0]  next_index;
  logic [12:0] next_place;
  logic [8:0]  next_end;
  logic [3:0]  next_span;

  // STEP UNDER LOOKUP
  logic        lookup_valid_q;
  step_t       lookup_q;
  logic [11:0] lookup_address_q;
  logic [1:0]  lookup_reach_q;    // step ends within 16 and within 8 bytes of its word
  logic        load_sequence;
  step_t       sequence_step;
  logic [11:0] sequence_address;
  logic [4:0]  sequence_end;

  // WINDOW BUFFERS
  buffer_state_t [1:0] buffer_state_q;
  logic [1:0][8:0]     buffer_word_q;
  logic [1:0][6:0]     buffer_next_row_q;  // row after the window's first row
  logic [1:0][255:0]   buffer_data;
  logic [1:0]          buffer_clk;
  logic                recent_q;           // buffer to keep on the next eviction
  logic [1:0][1:0]     distance;
  logic [1:0]          hit;
  logic [1:0]          referenced;
  logic [1:0]          evictable;
  logic                victim;
  logic                lookup_hit;
  logic                lookup_buffer;
  logic                lookup_push;
  logic                lookup_issue;

  // STEP QUEUE
  queued_step_t [QUEUE_DEPTH-1:0] queue_q;
  logic [QUEUE_DEPTH-1:0]         queue_valid_q;
  logic [1:0]                     queue_write_q;
  logic [1:0]                     queue_read_q;
  queued_step_t                   head;
  logic                           head_valid;
  logic                           shift;
  logic [79:0]                    shift_bytes;

  // STEP CHECK
  logic        check_valid_q;
  step_t       check_q;
  logic [79:0] check_bytes_q;
  logic [11:0] check_expected_q;
  logic        check;
  logic [15:0] header_value;
  logic        mismatch;
  logic [16:0] data_end;
  logic        data_fits;
  logic [12:0] replay_place;
  logic [11:0] replay_address;
  logic        replay_in_tuple;
  logic [2:0]  replay_index;
  logic [3:0]  replay_span;
  logic [4:0]  replay_end;
  logic [3:0]  value_bytes;
  logic        header_a;
  logic        header_b;
  logic        take_a;
  logic        take_b;
  logic [63:0] take_value;
  logic        step_malformed;
  logic        step_replayed;
  logic        malformed_next;
  logic        replayed_next;
  logic [3:0]  a_bytes_next;
  logic [3:0]  b_bytes_next;
  logic        replay_step;
  logic        walk_empty;
  logic        finish;
  logic        flush;

  // PREDICTED SEQUENCE
  // Fixed fields come first, then headers 0 to K with the data of a
  // variable field read in the same step as its header. The fields of the
  // next step are ready a cycle ahead of its lookup.
  always_comb begin
    first_valid = 1'b1;
    first_kind  = HEADER;
    first_last  = (header_count == 4'd1);
    if (field_a_fixed) begin
      first_kind = FIXED_A;
      first_last = !field_b_fixed && (header_count == 4'd0);
    end else if (field_b_fixed) begin
      first_kind = FIXED_B;
      first_last = (header_count == 4'd0);
    end else if (header_count == 4'd0) begin
      first_valid = 1'b0;
    end
  end

  always_comb begin
    following_valid = 1'b1;
    following_kind  = HEADER;
    following_index = 3'd0;
    following_last  = (header_count == 4'd1);
    case (sequence_kind_q)
      FIXED_A:
        if (field_b_fixed) begin
          following_kind = FIXED_B;
          following_last = (header_count == 4'd0);
        end else begin
          following_valid = (header_count != 4'd0);
        end
      FIXED_B:
        following_valid = (header_count != 4'd0);
      default: begin
        following_index = sequence_index_q + 3'd1;
        following_valid = !sequence_last_q;
        following_last  = ({1'b0, sequence_index_q} + 4'd2 == header_count);
      end
    endcase
  end

  assign next_kind  = dispatch ? first_kind : following_kind;
  assign next_index = dispatch ? 3'd0 : following_index;

  always_comb begin
    case (next_kind)
      FIXED_A: begin
        next_place = {5'd0, field_a_offset};
        next_span  = field_a_width;
      end
      FIXED_B: begin
        next_place = {5'd0, field_b_offset};
        next_span  = field_b_width;
      end
      default: begin
        next_place = header_position[next_index];
        next_span  = header_has_data[next_index] ? 4'd10 : 4'd2;
      end
    endcase
  end

  assign next_end = (next_kind == FIXED_A) ? field_a_end : field_b_end;

  assign load_sequence = sequence_valid_q && !replay_q && (!lookup_valid_q || lookup_push) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_valid_q <= 1'b0;
    end else if (dispatch) begin
      sequence_valid_q <= first_valid;
    end else if (flush) begin
      sequence_valid_q <= 1'b0;
    end else if (load_sequence) begin
      sequence_valid_q <= following_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch || load_sequence) begin
      sequence_kind_q  <= next_kind;
      sequence_index_q <= next_index;
      sequence_place_q <= next_place;
      sequence_end_q   <= next_end;
      sequence_span_q  <= next_span;
      sequence_last_q  <= dispatch ? first_last : following_last;
    end
  end

  always_comb begin
    sequence_step.kind     = sequence_kind_q;
    sequence_step.index    = sequence_index_q;
    sequence_step.place    = sequence_place_q;
    sequence_step.in_tuple = (sequence_kind_q == HEADER)
                           ? (header_room_q && (sequence_place_q <= {1'b0, header_last_q}))
                           : ({3'd0, sequence_end_q} <= length_q);
    sequence_step.last     = sequence_last_q;
    sequence_address       = offset_q + sequence_place_q[11:0];
    sequence_end           = {2'b00, offset_q[2:0] + sequence_place_q[2:0]} + {1'b0, sequence_span_q};
  end

  // WINDOW LOOKUP
  // A step hits a buffer whose window holds all its bytes, even one still on
  // its way. A miss reserves a buffer that no queued step uses. The window
  // distance comes from row compares, because a subtract is too slow here.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      distance[buffer]   = lookup_address_q[4:3] - buffer_word_q[buffer][1:0];
      hit[buffer]        = (buffer_state_q[buffer] != EMPTY)
                        && (lookup_address_q[4:3] >= buffer_word_q[buffer][1:0]
                              ? (lookup_address_q[11:5] == buffer_word_q[buffer][8:2])
                              : (lookup_address_q[11:5] == buffer_next_row_q[buffer]))
                        && (!distance[buffer][1] || (distance[buffer][0] ? lookup_reach_q[0] : lookup_reach_q[1]));
      referenced[buffer] = 1'b0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++)
        referenced[buffer] = referenced[buffer]
                          || (queue_valid_q[entry] && queue_q[entry].step.in_tuple && (queue_q[entry].buffer == 1'(buffer)));
      evictable[buffer]  = ((buffer_state_q[buffer] == EMPTY) || (buffer_state_q[buffer] == FULL)) && !referenced[buffer];
    end
  end

  assign victim        = (evictable[0] && (!evictable[1] || recent_q)) ? 1'b0 : 1'b1;
  assign lookup_hit    = |hit;
  assign lookup_buffer = !hit[0];
  assign lookup_push   = lookup_valid_q && !flush && !queue_valid_q[queue_write_q]
                      && (!lookup_q.in_tuple || lookup_hit || (!request_valid && (|evictable)));
  assign lookup_issue  = lookup_push && lookup_q.in_tuple && !lookup_hit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid_q <= 1'b0;
    else if (replay_step)
      lookup_valid_q <= 1'b1;
    else if (flush)
      lookup_valid_q <= 1'b0;
    else if (load_sequence)
      lookup_valid_q <= 1'b1;
    else if (lookup_push)
      lookup_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (replay_step) begin
      lookup_q.kind    <= HEADER;
      lookup_q.index   <= replay_index;
      lookup_q.place   <= replay_place;
      lookup_q.in_tuple  <= replay_in_tuple;
      lookup_q.last    <= ({1'b0, replay_index} + 4'd1 == header_count);
      lookup_address_q <= replay_address;
      lookup_reach_q   <= {replay_end <= 5'd16, replay_end <= 5'd8};
    end else if (load_sequence) begin
      lookup_q         <= sequence_step;
      lookup_address_q <= sequence_address;
      lookup_reach_q   <= {sequence_end <= 5'd16, sequence_end <= 5'd8};
    end
  end

  // WINDOW REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (lookup_issue)
      request_valid <= 1'b1;
    else if (request_grant || flush)
      request_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      request_word   <= lookup_address_q[11:3];
      request_buffer <= victim;
    end
  end

  assign request_slot = slot_q;

  // WINDOW BUFFERS
  // A flush cancels a request not yet granted. A granted one still arrives,
  // so the cursor stays busy until it has.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state_q <= {EMPTY, EMPTY};
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (deliver && deliver_buffer == 1'(buffer))
          buffer_state_q[buffer] <= FULL;
        else if (request_valid && request_grant && request_buffer == 1'(buffer))
          buffer_state_q[buffer] <= PENDING;
        else if (lookup_issue && victim == 1'(buffer))
          buffer_state_q[buffer] <= RESERVED;
        else if (request_valid && flush && request_buffer == 1'(buffer))
          buffer_state_q[buffer] <= EMPTY;
        else if (dispatch)
          buffer_state_q[buffer] <= EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      recent_q <= 1'b0;
    else if (lookup_push && lookup_q.in_tuple)
      recent_q <= lookup_hit ? lookup_buffer : victim;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [255:0] data_q;

    always_ff @(posedge clk) begin
      if (lookup_issue && victim == 1'(buffer)) begin
        buffer_word_q[buffer]     <= lookup_address_q[11:3];
        buffer_next_row_q[buffer] <= lookup_address_q[11:5] + 7'd1;
      end
    end

    pse_clock_gate u_gate (
      .clk         (clk),
      .enable      (deliver && (deliver_buffer == 1'(buffer))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[buffer])
    );

    always_ff @(posedge buffer_clk[buffer])
      data_q <= window;

    assign buffer_data[buffer] = data_q;
  end

  // STEP QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_write_q <= '0;
      queue_read_q  <= '0;
    end else if (flush) begin
      queue_valid_q <= '0;
      queue_write_q <= '0;
      queue_read_q  <= '0;
    end else begin
      if (lookup_push) begin
        queue_valid_q[queue_write_q] <= 1'b1;
        queue_write_q                <= queue_write_q + 2'd1;
      end
      if (shift) begin
        queue_valid_q[queue_read_q] <= 1'b0;
        queue_read_q                <= queue_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_push) begin
      queue_q[queue_write_q].step   <= lookup_q;
      queue_q[queue_write_q].buffer <= lookup_hit ? lookup_buffer : victim;
      queue_q[queue_write_q].offset <= lookup_hit ? {distance[lookup_buffer], lookup_address_q[2:0]}
                                                  : {2'b00, lookup_address_q[2:0]};
    end
  end

  // BYTE SHIFT
  assign head         = queue_q[queue_read_q];
  assign head_valid   = queue_valid_q[queue_read_q];
  assign shift        = head_valid && !flush && (!check_valid_q || check)
                     && (!head.step.in_tuple || (buffer_state_q[head.buffer] == FULL));
  assign shift_bytes  = 80'(buffer_data[head.buffer] >> {head.offset, 3'b000});

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid_q <= 1'b0;
    else if (shift)
      check_valid_q <= 1'b1;
    else if (check || flush)
      check_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      check_q          <= head.step;
      check_bytes_q    <= shift_bytes;
      check_expected_q <= expected_length[head.step.index];
    end
  end

  // STEP CHECK
  // The fields of the previous tuple stay in result_a and result_b until the
  // predicate takes them, so a check waits for that.
  assign check = check_valid_q && !result_valid;

  assign header_value   = check_bytes_q[15:0];
  assign mismatch       = (header_value != {4'd0, check_expected_q});
  assign data_end       = {4'd0, check_q.place} + {1'b0, header_value} + 17'd2;
  assign data_fits      = (data_end <= {5'd0, length_q});
  assign replay_place   = (data_end[16:12] != 5'd0) ? 13'd4096 : data_end[12:0];
  assign replay_address = offset_q + check_q.place[11:0] + header_value[11:0] + 12'd2;
  assign replay_in_tuple  = ({4'd0, check_q.place} + {1'b0, header_value} + 17'd4 <= {5'd0, length_q});
  assign replay_index   = check_q.index + 3'd1;
  assign replay_span    = header_has_data[replay_index] ? 4'd10 : 4'd2;
  assign replay_end     = {2'b00, replay_address[2:0]} + {1'b0, replay_span};
  assign value_bytes    = (header_value[15:3] != 13'd0) ? 4'd8 : {1'b0, header_value[2:0]};

  assign header_a = field_a_variable && (field_a_index == check_q.index);
  assign header_b = field_b_variable && (field_b_index == check_q.index);

  // Field data is taken before its end is checked. Data past the tuple
  // makes the tuple malformed, and its value is then never used.
  always_comb begin
    take_a         = 1'b0;
    take_b         = 1'b0;
    take_value     = check_bytes_q[79:16];
    step_malformed = 1'b0;
    step_replayed  = 1'b0;
    a_bytes_next   = a_bytes_q;
    b_bytes_next   = b_bytes_q;
    case (check_q.kind)
      FIXED_A: begin
        take_a         = check_q.in_tuple;
        take_value     = check_bytes_q[63:0];
        step_malformed = !check_q.in_tuple;
        if (take_a)
          a_bytes_next = field_a_width;
      end
      FIXED_B: begin
        take_b         = check_q.in_tuple;
        take_value     = check_bytes_q[63:0];
        step_malformed = !check_q.in_tuple;
        if (take_b)
          b_bytes_next = field_b_width;
      end
      default: begin
        if (!check_q.in_tuple) begin
          step_malformed = 1'b1;
          step_replayed  = 1'b1;
        end else begin
          step_replayed  = mismatch;
          step_malformed = (header_a || header_b) && !data_fits;
          take_a         = header_a;
          take_b         = header_b;
          if (take_a)
            a_bytes_next = value_bytes;
          if (take_b)
            b_bytes_next = value_bytes;
        end
      end
    endcase
  end

  assign malformed_next = malformed_q || step_malformed;
  assign replayed_next  = replayed_q || step_replayed;

  // A header past the tuple ends the walk. After a mismatch the walk goes on
  // from the actual header, one step at a time.
  assign replay_step = check && (check_q.kind == HEADER) && check_q.in_tuple && !check_q.last
                    && (replay_q || mismatch);
  assign walk_empty  = walking_q && !sequence_valid_q && !lookup_valid_q && !(|queue_valid_q)
                    && !check_valid_q && !result_valid;
  assign finish      = (check && (check_q.last || ((check_q.kind == HEADER) && !check_q.in_tuple)))
                    || walk_empty;
  assign flush       = replay_step || finish;

  always_ff @(posedge clk) begin
    if (check && take_a)
      result_a <= take_value;
    if (check && take_b)
      result_b <= take_value;
  end

  // TUPLE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking_q <= 1'b0;
      replay_q  <= 1'b0;
    end else if (dispatch) begin
      walking_q <= 1'b1;
      replay_q  <= 1'b0;
    end else begin
      if (finish)
        walking_q <= 1'b0;
      if (replay_step)
        replay_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      slot_q      <= tuple_slot;
      offset_q    <= tuple_offset;
      length_q    <= tuple_length;
      header_room_q <= (tuple_length >= 12'd2);
      header_last_q <= tuple_length - 12'd2;
      tag_q       <= tuple_tag;
      malformed_q <= 1'b0;
      replayed_q  <= 1'b0;
      a_bytes_q   <= 4'd0;
      b_bytes_q   <= 4'd0;
    end else if (check) begin
      malformed_q <= malformed_next;
      replayed_q  <= replayed_next;
      a_bytes_q   <= a_bytes_next;
      b_bytes_q   <= b_bytes_next;
    end
  end

  assign idle = !walking_q && !request_valid
             && (buffer_state_q[0] != PENDING) && (buffer_state_q[1] != PENDING);

  // FIELDS TO THE PREDICATE
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (finish)
      result_valid <= 1'b1;
    else if (result_grant)
      result_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result_tag       <= tag_q;
      result_malformed <= check ? malformed_next : malformed_q;
      result_replayed  <= check ? replayed_next : replayed_q;
      result_a_bytes   <= check ? a_bytes_next : a_bytes_q;
      result_b_bytes   <= check ? b_bytes_next : b_bytes_q;
    end
  end

endmodule
