// Page framing, sequence numbers and the ingest slot bookkeeping behind pg_ready.
module pse_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pg_valid,
  output logic         pg_ready,
  input  logic         pg_first,
  input  logic         pg_last,
  input  logic [255:0] pg_data,
  input  logic         admit,
  input  logic         slot_free,
  input  logic [1:0]   slot_free_index,
  output logic         write_claim,
  output logic         write_valid,
  output logic [1:0]   write_slot,
  output logic [6:0]   write_word,
  output logic [255:0] write_data,
  output logic         page_valid,
  output logic [1:0]   page_slot,
  output logic [31:0]  page_seq,
  output logic         page_bad,
  input  logic         page_take,
  output logic         event_open,
  output logic [1:0]   event_framing,
  output logic         event_stall,
  output logic         empty,
  output logic         quiet
);

  localparam int QUEUE_DEPTH = 8;

  // INPUT REGISTERS
  logic         word_valid_q;
  logic         ready_seen_q;
  logic         word_first_q;
  logic         word_last_q;
  logic [255:0] word_data_q;
  logic         ready_q;

  always_ff @(posedge clk) begin
    word_first_q <= pg_first;
    word_last_q  <= pg_last;
    word_data_q  <= pg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      word_valid_q <= pg_valid;
      ready_seen_q <= ready_q;
    end
  end

  logic accepted;

  assign accepted    = word_valid_q & ready_seen_q;
  assign event_stall = word_valid_q & !ready_seen_q;

  // FRAMING
  logic       page_open_q;
  logic [1:0] current_slot_q;
  logic [7:0] word_count_q;   // words taken into the open page, 128 at most
  logic       page_bad_q;
  logic [3:0] slot_busy_q;

  logic [1:0] free_slot;
  logic       opens;
  logic       reopens;
  logic       closes;
  logic       close_good;
  logic [1:0] slot;
  logic [7:0] count_after;
  logic       bad_after;

  always_comb begin
    free_slot = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (!slot_busy_q[s])
        free_slot = 2'(s);
  end

  assign opens   = accepted & (word_first_q | !page_open_q);
  assign reopens = accepted & word_first_q & page_open_q;
  assign closes  = accepted & word_last_q;

  // A page opened while another is open takes over that page's slot, because
  // the page it closes has a framing error and is sent without its data
  assign slot = page_open_q ? current_slot_q : free_slot;

  always_comb begin
    if (opens) begin
      count_after = 8'd1;
      bad_after   = !word_first_q;
    end else if (word_count_q[7]) begin
      count_after = word_count_q;
      bad_after   = 1'b1;
    end else begin
      count_after = word_count_q + 8'd1;
      bad_after   = page_bad_q;
    end
  end

  assign close_good = closes & !bad_after & count_after[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_open_q    <= 1'b0;
      current_slot_q <= 2'd0;
      word_count_q   <= 8'd0;
      page_bad_q     <= 1'b0;
    end else if (accepted) begin
      page_open_q    <= !closes;
      current_slot_q <= slot;
      word_count_q   <= count_after;
      page_bad_q     <= bad_after;
    end
  end

  // BUFFER WRITE
  // The claim covers every word taken and lets the buffer settle a bank
  // conflict before the framing decides whether the word is written
  assign write_claim = accepted;
  assign write_valid = accepted & !bad_after;
  assign write_slot  = slot;
  assign write_word  = opens ? 7'd0 : word_count_q[6:0];
  assign write_data  = word_data_q;

  // SLOTS
  // A page closed with a framing error frees its slot at once
  logic [3:0] slot_busy_next;

  always_comb begin
    slot_busy_next = slot_busy_q;
    if (accepted && !page_open_q)
      slot_busy_next[slot] = 1'b1;
    if (closes && !close_good)
      slot_busy_next[slot] = 1'b0;
    if (slot_free)
      slot_busy_next[slot_free_index] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_busy_q <= 4'd0;
    else
      slot_busy_q <= slot_busy_next;
  end

  // CLOSED PAGE QUEUE
  // Pages close in the order they open, so the sequence number of the head
  // is a count of the pages taken.
  logic [2:0]  queue_entry_q [QUEUE_DEPTH];   // {bad, slot}
  logic [2:0]  queue_write_q;
  logic [2:0]  queue_read_q;
  logic [3:0]  queue_count_q;
  logic [31:0] sequence_q;
  logic [2:0]  closing_entry;
  logic [1:0]  pushes;

  assign closing_entry = {!close_good, slot};
  assign pushes        = 2'(reopens) + 2'(closes);

  always_ff @(posedge clk) begin
    if (reopens)
      queue_entry_q[queue_write_q] <= {1'b1, current_slot_q};
    if (closes && reopens)
      queue_entry_q[queue_write_q + 3'd1] <= closing_entry;
    else if (closes)
      queue_entry_q[queue_write_q] <= closing_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= 3'd0;
      queue_read_q  <= 3'd0;
      queue_count_q <= 4'd0;
      sequence_q    <= 32'd0;
    end else begin
      queue_write_q <= queue_write_q + 3'(pushes);
      queue_count_q <= queue_count_q + 4'(pushes) - 4'(page_take);
      if (page_take) begin
        queue_read_q <= queue_read_q + 3'd1;
        sequence_q   <= sequence_q + 32'd1;
      end
    end
  end

  assign page_valid = queue_count_q != 4'd0;
  assign page_bad   = queue_entry_q[queue_read_q][2];
  assign page_slot  = queue_entry_q[queue_read_q][1:0];
  assign page_seq   = sequence_q;

  // READY
  // pg_ready is decided two edges ahead of the transfer it allows. The state
  // after the word in the input register must therefore take one more word
  // of any kind whenever pg_ready is already high.
  logic       open_next;
  logic [7:0] count_next;
  logic       bad_next;
  logic       last_word_due;
  logic [4:0] queue_level;
  logic       slot_ok;
  logic       queue_ok;
  logic       ready_next;

  assign open_next     = accepted ? !closes : page_open_q;
  assign count_next    = accepted ? count_after : word_count_q;
  assign bad_next      = accepted ? bad_after : page_bad_q;
  assign last_word_due = ready_q & open_next & !bad_next & (count_next == 8'd127);
  assign queue_level   = 5'(queue_count_q) + 5'(pushes);
  assign slot_ok       = (slot_busy_next != 4'hf) | (open_next & !last_word_due);
  assign queue_ok      = queue_level <= (ready_q ? 5'd4 : 5'd6);
  assign ready_next    = ((open_next & !last_word_due) | admit) & slot_ok & queue_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign pg_ready = ready_q & rst_n;

  // STATUS AND EVENTS
  assign empty         = !page_open_q & !accepted & (queue_count_q == 4'd0) & (slot_busy_q == 4'd0);
  assign quiet         = empty & !ready_q;
  assign event_open    = opens;
  assign event_framing = 2'(reopens) + 2'(closes & !close_good);

endmodule
