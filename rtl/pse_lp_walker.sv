// Line-pointer walker: checks each page header and line pointer and hands tuples to free cursors.
module pse_lp_walker #(
  parameter int CURSORS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               page_filled,
  input  logic               page_slot,
  input  logic               page_bad,
  output logic               request_valid,
  output logic               request_slot,
  output logic [8:0]         request_word,
  output logic               request_buffer,
  input  logic               request_grant,
  input  logic               deliver,
  input  logic               deliver_buffer,
  input  logic [255:0]       window,
  input  logic [CURSORS-1:0] cursor_idle,
  output logic [CURSORS-1:0] dispatch,
  output logic               tuple_slot,
  output logic [11:0]        tuple_offset,
  output logic [11:0]        tuple_length,
  input  logic               reorder_full,
  output logic               allocate,
  output logic               allocate_page_end,
  output logic               allocate_slot,
  output logic [9:0]         allocate_number,
  output logic [11:0]        allocate_offset,
  output logic [1:0]         page_status,
  output logic [9:0]         page_tuples,
  output logic [9:0]         page_skipped,
  output logic [9:0]         page_bad_count,
  output logic               evt_tuple,
  output logic               evt_skip,
  output logic               evt_bad_lp
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    WALK,
    CLOSE
  } state_t;

  typedef enum logic [1:0] {
    EMPTY,
    PENDING,
    FULL
  } buffer_state_t;

  localparam logic [1:0] STATUS_GOOD    = 2'd0;
  localparam logic [1:0] STATUS_FRAMING = 2'd1;
  localparam logic [1:0] STATUS_HEADER  = 2'd2;

  state_t               state_q;
  logic [1:0]           queue_count_q;   // filled pages in fill order
  logic [1:0]           queue_slot_q;
  logic [1:0]           queue_bad_q;
  logic                 slot_q;
  logic [1:0]           status_q;
  logic [12:0]          pd_lower_q;
  logic [9:0]           lp_count_q;
  logic [9:0]           next_lp_q;       // next line pointer to extract
  logic [7:0]           next_window_q;   // next line-pointer window to fetch
  logic [9:0]           tuples_q;
  logic [9:0]           skipped_q;
  logic [9:0]           bad_q;

  buffer_state_t [1:0]  buffer_state_q;
  logic [1:0][255:0]    buffer_data;
  logic [1:0]           buffer_clk;

  logic                 lp_valid_q;      // line pointer under check
  logic [31:0]          lp_q;
  logic [9:0]           lp_number_q;

  logic                 queue_pop;
  logic                 header_arrived;
  logic [15:0]          pd_lower;
  logic                 header_good;
  logic [9:0]           lp_count;
  logic [7:0]           last_window;
  logic                 fetch;
  logic [3:0]           lp_place;
  logic                 lp_buffer;
  logic                 extract;
  logic                 lp_done;

  logic [14:0]          lp_offset;
  logic [14:0]          lp_length;
  logic                 lp_normal;
  logic                 lp_in_bounds;
  logic                 lp_skip;
  logic                 lp_bad;
  logic                 lp_tuple;
  logic                 lp_dispatch;
  logic [CURSORS-1:0]   free_cursor;

  // PAGE QUEUE
  // Slots are walked in the order their last word arrived.
  assign queue_pop = (state_q == CLOSE) && !reorder_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count_q <= '0;
    else
      queue_count_q <= queue_count_q + 2'(page_filled) - 2'(queue_pop);
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_slot_q[0] <= queue_slot_q[1];
      queue_bad_q[0]  <= queue_bad_q[1];
    end
    if (page_filled) begin
      queue_slot_q[1'(queue_count_q - 2'(queue_pop))] <= page_slot;
      queue_bad_q[1'(queue_count_q - 2'(queue_pop))]  <= page_bad;
    end
  end

  // HEADER CHECK
  assign header_arrived = (state_q == HEADER) && (buffer_state_q[0] == FULL);
  assign pd_lower       = buffer_data[0][111:96];
  assign header_good    = (pd_lower >= 16'd24) && (pd_lower <= 16'd4096) && (pd_lower[1:0] == 2'd0);
  assign lp_count       = 10'((pd_lower - 16'd24) >> 2);

  // Line pointer n lies at byte 24 + 4n, in 32-byte window (n + 6) / 8
  assign last_window = 8'((lp_count_q + 10'd5) >> 3);

  // WINDOW FETCH
  assign fetch = (state_q == WALK) && !request_valid && (next_window_q <= last_window)
              && (buffer_state_q[next_window_q[0]] == EMPTY);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (state_q == IDLE && queue_count_q != 0 && !queue_bad_q[0])
      request_valid <= 1'b1;
    else if (fetch)
      request_valid <= 1'b1;
    else if (request_grant)
      request_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      request_word   <= '0;
      request_buffer <= 1'b0;
    end else if (fetch) begin
      request_word   <= {next_window_q[6:0], 2'b00};
      request_buffer <= next_window_q[0];
    end
  end

  assign request_slot = slot_q;

  // LINE-POINTER WINDOWS
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    pse_clock_gate u_gate (
      .clk         (clk),
      .enable      (deliver && (deliver_buffer == 1'(buffer))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[buffer])
    );

    logic [255:0] data_q;

    always_ff @(posedge buffer_clk[buffer])
      data_q <= window;

    assign buffer_data[buffer] = data_q;
  end

  assign lp_place  = next_lp_q[3:0] + 4'd6;
  assign lp_buffer = lp_place[3];

  assign extract = (state_q == WALK) && (next_lp_q != lp_count_q)
                && (buffer_state_q[lp_buffer] == FULL) && (!lp_valid_q || lp_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state_q <= {EMPTY, EMPTY};
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (deliver && deliver_buffer == 1'(buffer))
          buffer_state_q[buffer] <= FULL;
        else if ((state_q == IDLE && queue_count_q != 0 && !queue_bad_q[0] && buffer == 0)
              || (fetch && next_window_q[0] == 1'(buffer)))
          buffer_state_q[buffer] <= PENDING;
        else if (header_arrived && (!header_good || lp_count == 0) && buffer == 0)
          buffer_state_q[buffer] <= EMPTY;
        else if (extract && lp_buffer == 1'(buffer)
              && (lp_place[2:0] == 3'd7 || next_lp_q + 10'd1 == lp_count_q))
          buffer_state_q[buffer] <= EMPTY;
      end
    end
  end

  // LINE-POINTER CHECK
  assign lp_offset    = lp_q[14:0];
  assign lp_length    = lp_q[31:17];
  assign lp_normal    = (lp_q[16:15] == 2'd1);
  assign lp_in_bounds = (lp_offset >= {2'b00, pd_lower_q})
                     && ({1'b0, lp_offset} + {1'b0, lp_length} <= 16'd4096);
  assign lp_skip      = lp_valid_q && !lp_normal;
  assign lp_bad       = lp_valid_q && lp_normal && !lp_in_bounds;
  assign lp_tuple     = lp_valid_q && lp_normal && lp_in_bounds;
  assign lp_dispatch  = lp_tuple && (|cursor_idle) && !reorder_full;
  assign lp_done      = lp_skip || lp_bad || lp_dispatch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lp_valid_q <= 1'b0;
    else if (extract)
      lp_valid_q <= 1'b1;
    else if (lp_done)
      lp_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (extract) begin
      lp_q        <= buffer_data[lp_buffer][32*lp_place[2:0] +: 32];
      lp_number_q <= next_lp_q;
    end
  end

  // DISPATCH
  assign free_cursor = cursor_idle & (~cursor_idle + CURSORS'(1));
  assign dispatch    = lp_dispatch ? free_cursor : '0;

  assign tuple_slot   = slot_q;
  assign tuple_offset = lp_offset[11:0];
  assign tuple_length = lp_length[11:0];

  assign allocate          = lp_dispatch || queue_pop;
  assign allocate_page_end = !lp_dispatch;
  assign allocate_slot     = slot_q;
  assign allocate_number   = lp_number_q;
  assign allocate_offset   = lp_offset[11:0];

  // PAGE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE:
          if (queue_count_q != 0)
            state_q <= queue_bad_q[0] ? CLOSE : HEADER;
        HEADER:
          if (header_arrived)
            state_q <= (header_good && lp_count != 0) ? WALK : CLOSE;
        WALK:
          if (next_lp_q == lp_count_q && !lp_valid_q)
            state_q <= CLOSE;
        CLOSE:
          if (queue_pop)
            state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      slot_q        <= queue_slot_q[0];
      status_q      <= queue_bad_q[0] ? STATUS_FRAMING : STATUS_GOOD;
      next_lp_q     <= '0;
      next_window_q <= 8'd1;
      tuples_q      <= '0;
      skipped_q     <= '0;
      bad_q         <= '0;
    end else begin
      if (header_arrived) begin
        status_q   <= header_good ? STATUS_GOOD : STATUS_HEADER;
        pd_lower_q <= pd_lower[12:0];
        lp_count_q <= header_good ? lp_count : 10'd0;
      end
      if (fetch)
        next_window_q <= next_window_q + 8'd1;
      if (extract)
        next_lp_q <= next_lp_q + 10'd1;
      if (lp_dispatch)
        tuples_q <= tuples_q + 10'd1;
      if (lp_skip)
        skipped_q <= skipped_q + 10'd1;
      if (lp_bad)
        bad_q <= bad_q + 10'd1;
    end
  end

  assign page_status    = status_q;
  assign page_tuples    = tuples_q;
  assign page_skipped   = skipped_q;
  assign page_bad_count = bad_q;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_tuple  <= 1'b0;
      evt_skip   <= 1'b0;
      evt_bad_lp <= 1'b0;
    end else begin
      evt_tuple  <= lp_dispatch;
      evt_skip   <= lp_skip;
      evt_bad_lp <= lp_bad;
    end
  end

endmodule
