// Result packer: retires tuples in line-pointer order, sends records on credit and releases page slots.
module pse_result_packer #(
  parameter int ENTRIES   = 8,
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 page_filled,
  input  logic                 page_slot,
  input  logic [31:0]          page_seq,
  input  logic                 allocate,
  input  logic                 allocate_page_end,
  input  logic                 allocate_slot,
  input  logic [9:0]           allocate_number,
  input  logic [11:0]          allocate_offset,
  input  logic [1:0]           page_status,
  input  logic [9:0]           page_tuples,
  input  logic [9:0]           page_skipped,
  input  logic [9:0]           page_bad,
  output logic                 reorder_full,
  output logic [TAG_WIDTH-1:0] reorder_tail,
  input  logic                 done_valid,
  input  logic [TAG_WIDTH-1:0] done_tag,
  input  logic                 done_match,
  input  logic                 done_replayed,
  input  logic                 done_malformed,
  input  logic [63:0]          done_value,
  input  logic                 rec_credit,
  output logic                 rec_valid,
  output logic [127:0]         rec_data,
  output logic                 slot_release,
  output logic                 slot_index,
  output logic                 evt_page,
  output logic                 evt_match,
  output logic                 evt_replay,
  output logic                 evt_malformed
);

  localparam int CREDITS = 4;

  // REORDER BUFFER
  logic [ENTRIES-1:0]       entry_done_q;
  logic [ENTRIES-1:0]       entry_page_end_q;
  logic [ENTRIES-1:0]       entry_slot_q;
  logic [ENTRIES-1:0][9:0]  entry_number_q;
  logic [ENTRIES-1:0][11:0] entry_offset_q;
  logic [ENTRIES-1:0]       entry_match_q;
  logic [ENTRIES-1:0]       entry_replayed_q;
  logic [ENTRIES-1:0]       entry_malformed_q;
  logic [ENTRIES-1:0][63:0] entry_value_q;
  logic [TAG_WIDTH-1:0]     head_q;
  logic [TAG_WIDTH-1:0]     tail_q;
  logic [TAG_WIDTH:0]       count_q;

  // PAGES BY SLOT
  logic [1:0][31:0] seq_q;
  logic [1:0][1:0]  status_q;
  logic [1:0][9:0]  tuples_q;
  logic [1:0][9:0]  skipped_q;
  logic [1:0][9:0]  bad_q;
  logic [9:0]       matches_q;    // counts of the page being retired
  logic [9:0]       replays_q;
  logic [9:0]       malformed_q;

  logic       credit_in_q;
  logic [2:0] credit_q;

  logic         head_page_end;
  logic         head_slot;
  logic         head_match;
  logic         head_replayed;
  logic         head_malformed;
  logic         head_record;
  logic         retire;
  logic         send;
  logic [127:0] match_record;
  logic [127:0] page_record;

  // ALLOCATE AND COMPLETE
  assign reorder_full = (count_q == (TAG_WIDTH+1)'(ENTRIES));
  assign reorder_tail = tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_done_q <= '0;
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
    end else begin
      if (allocate) begin
        entry_done_q[tail_q] <= allocate_page_end;
        tail_q               <= (tail_q == TAG_WIDTH'(ENTRIES - 1)) ? '0 : tail_q + TAG_WIDTH'(1);
      end
      if (done_valid)
        entry_done_q[done_tag] <= 1'b1;
      if (retire) begin
        entry_done_q[head_q] <= 1'b0;
        head_q               <= (head_q == TAG_WIDTH'(ENTRIES - 1)) ? '0 : head_q + TAG_WIDTH'(1);
      end
      count_q <= count_q + (TAG_WIDTH+1)'(allocate) - (TAG_WIDTH+1)'(retire);
    end
  end

  // Each entry's fields run on clock gates of their own, one for those set at
  // allocation and one for the result, because an entry is written twice a
  // tuple and its flops drew 1.2 mW on the workload ungated
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        allocate_clk;
    logic        done_clk;
    logic        page_end_q;
    logic        slot_q;
    logic [9:0]  number_q;
    logic [11:0] offset_q;
    logic        match_q;
    logic        replayed_q;
    logic        malformed_q;
    logic [63:0] value_q;

    pse_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (allocate && (tail_q == TAG_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (allocate_clk)
    );

    pse_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (done_valid && (done_tag == TAG_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge allocate_clk) begin
      page_end_q <= allocate_page_end;
      slot_q     <= allocate_slot;
      number_q   <= allocate_number;
      offset_q   <= allocate_offset;
    end

    always_ff @(posedge done_clk) begin
      match_q     <= done_match;
      replayed_q  <= done_replayed;
      malformed_q <= done_malformed;
      value_q     <= done_value;
    end

    assign entry_page_end_q[e]  = page_end_q;
    assign entry_slot_q[e]      = slot_q;
    assign entry_number_q[e]    = number_q;
    assign entry_offset_q[e]    = offset_q;
    assign entry_match_q[e]     = match_q;
    assign entry_replayed_q[e]  = replayed_q;
    assign entry_malformed_q[e] = malformed_q;
    assign entry_value_q[e]     = value_q;
  end

  always_ff @(posedge clk) begin
    if (page_filled)
      seq_q[page_slot] <= page_seq;
    if (allocate && allocate_page_end) begin
      status_q[allocate_slot]  <= page_status;
      tuples_q[allocate_slot]  <= page_tuples;
      skipped_q[allocate_slot] <= page_skipped;
      bad_q[allocate_slot]     <= page_bad;
    end
  end

  // RETIRE
  assign head_page_end  = entry_page_end_q[head_q];
  assign head_slot      = entry_slot_q[head_q];
  assign head_match     = entry_match_q[head_q];
  assign head_replayed  = entry_replayed_q[head_q];
  assign head_malformed = entry_malformed_q[head_q];
  assign head_record    = head_page_end || head_match;
  assign retire         = (count_q != '0) && entry_done_q[head_q] && (!head_record || (credit_q != 3'd0));
  assign send           = retire && head_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matches_q   <= '0;
      replays_q   <= '0;
      malformed_q <= '0;
    end else if (retire && head_page_end) begin
      matches_q   <= '0;
      replays_q   <= '0;
      malformed_q <= '0;
    end else if (retire) begin
      matches_q   <= matches_q + 10'(head_match);
      replays_q   <= replays_q + 10'(head_replayed);
      malformed_q <= malformed_q + 10'(head_malformed);
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q    <= 3'(CREDITS);
    end else begin
      credit_in_q <= rec_credit;
      credit_q    <= credit_q - 3'(send) + 3'(credit_in_q);
    end
  end

  // RECORDS
  // The merge fills in the lane number at bits 5:4.
  assign match_record = {entry_value_q[head_q],
                         2'b00,
                         entry_offset_q[head_q],
                         entry_number_q[head_q],
                         seq_q[head_slot],
                         1'b0,
                         head_replayed,
                         2'b00,
                         4'd1};

  assign page_record  = {24'd0,
                         malformed_q,
                         replays_q,
                         bad_q[head_slot],
                         skipped_q[head_slot],
                         matches_q,
                         tuples_q[head_slot],
                         2'b00,
                         status_q[head_slot],
                         seq_q[head_slot],
                         4'd0,
                         4'd2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid     <= 1'b0;
      slot_release  <= 1'b0;
      evt_page      <= 1'b0;
      evt_match     <= 1'b0;
      evt_replay    <= 1'b0;
      evt_malformed <= 1'b0;
    end else begin
      rec_valid     <= send;
      slot_release  <= send && head_page_end;
      evt_page      <= send && head_page_end;
      evt_match     <= send && !head_page_end;
      evt_replay    <= retire && !head_page_end && head_replayed;
      evt_malformed <= retire && !head_page_end && head_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rec_data   <= head_page_end ? page_record : match_record;
      slot_index <= head_slot;
    end
  end

endmodule
