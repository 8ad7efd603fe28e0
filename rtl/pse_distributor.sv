// Distribution of closed pages to the lanes over the page bus.
module pse_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         page_valid,
  input  logic [1:0]   page_slot,
  input  logic [31:0]  page_seq,
  input  logic         page_bad,
  output logic         page_take,
  output logic         read_valid,
  output logic [1:0]   read_slot,
  output logic [6:0]   read_word,
  input  logic         read_accept,
  input  logic         read_data_valid,
  input  logic [255:0] read_data,
  output logic         slot_free,
  output logic [1:0]   slot_free_index,
  input  logic [3:0]   lane_release,
  input  logic [3:0]   lane_release_slot,
  output logic [3:0]   bus_valid,
  output logic         bus_slot,
  output logic [6:0]   bus_word,
  output logic [31:0]  bus_seq,
  output logic         bus_bad,
  output logic [255:0] bus_data,
  output logic         idle,
  output logic         lanes_idle
);

  // LANE SLOTS
  logic [3:0]      release_q;
  logic [3:0]      release_slot_q;
  logic [3:0][1:0] lane_busy_q;
  logic [3:0]      lane_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_q <= 4'd0;
    else
      release_q <= lane_release;
    release_slot_q <= lane_release_slot;
  end

  always_comb
    for (int l = 0; l < 4; l++)
      lane_open[l] = !(lane_busy_q[l][0] & lane_busy_q[l][1]);

  // LANE CHOICE
  logic [1:0] last_lane_q;
  logic [1:0] chosen_lane;
  logic       lane_found;

  always_comb begin
    chosen_lane = last_lane_q;
    lane_found  = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!lane_found && lane_open[2'(last_lane_q + 2'(step))]) begin
        chosen_lane = 2'(last_lane_q + 2'(step));
        lane_found  = 1'b1;
      end
    end
  end

  // NEXT PAGE
  // The next page is taken from the ingest and given a lane slot while the
  // current one is still being read, which keeps the queue and the lane
  // choice off the path of the read handshake
  logic        next_valid_q;
  logic [1:0]  next_lane_q;
  logic        next_lane_slot_q;
  logic [1:0]  next_slot_q;
  logic        next_bad_q;
  logic [31:0] next_seq_q;
  logic        advance;

  assign page_take = !next_valid_q & page_valid & lane_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      last_lane_q  <= 2'd3;
    end else begin
      if (page_take) begin
        next_valid_q <= 1'b1;
        last_lane_q  <= chosen_lane;
      end else if (advance) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_take) begin
      next_lane_q      <= chosen_lane;
      next_lane_slot_q <= lane_busy_q[chosen_lane][0];
      next_slot_q      <= page_slot;
      next_bad_q       <= page_bad;
      next_seq_q       <= page_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (release_q[l])
          lane_busy_q[l][release_slot_q[l]] <= 1'b0;
        if (page_take && chosen_lane == 2'(l))
          lane_busy_q[l][lane_busy_q[l][0]] <= 1'b1;
      end
    end
  end

  // PAGE READ
  logic        active_q;
  logic [1:0]  current_lane_q;
  logic        current_lane_slot_q;
  logic [1:0]  current_slot_q;
  logic [6:0]  current_word_q;
  logic        current_bad_q;
  logic [31:0] current_seq_q;
  logic        send;
  logic        page_done;

  // A page with a framing error is word 127 alone and reads no memory
  assign read_valid = active_q & !current_bad_q;
  assign read_slot  = current_slot_q;
  assign read_word  = current_word_q;
  assign send       = active_q & (current_bad_q | read_accept);
  assign page_done  = send & (current_word_q == 7'd127);
  assign advance    = next_valid_q & (!active_q | page_done);

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_q <= 1'b0;
    else if (advance)
      active_q <= 1'b1;
    else if (page_done)
      active_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_lane_q      <= next_lane_q;
      current_lane_slot_q <= next_lane_slot_q;
      current_slot_q      <= next_slot_q;
      current_word_q      <= next_bad_q ? 7'd127 : 7'd0;
      current_bad_q       <= next_bad_q;
      current_seq_q       <= next_seq_q;
    end else if (send) begin
      current_word_q <= current_word_q + 7'd1;
    end
  end

  // The ingest slot is released only after its last read has won its bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_free <= 1'b0;
    else
      slot_free <= page_done & !current_bad_q;
    slot_free_index <= current_slot_q;
  end

  // READ PIPELINE
  // Stage one follows the SRAM input registers and stage two the SRAM read
  logic [1:0]  stage_valid_q;
  logic [1:0]  stage_lane_q [2];
  logic [1:0]  stage_lane_slot_q;
  logic [6:0]  stage_word_q [2];
  logic [31:0] stage_seq_q [2];
  logic [1:0]  stage_bad_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid_q <= 2'b00;
    else
      stage_valid_q <= {stage_valid_q[0], send};
  end

  always_ff @(posedge clk) begin
    stage_lane_q[0]      <= current_lane_q;
    stage_lane_slot_q[0] <= current_lane_slot_q;
    stage_word_q[0]      <= current_word_q;
    stage_seq_q[0]       <= current_seq_q;
    stage_bad_q[0]       <= current_bad_q;
    stage_lane_q[1]      <= stage_lane_q[0];
    stage_lane_slot_q[1] <= stage_lane_slot_q[0];
    stage_word_q[1]      <= stage_word_q[0];
    stage_seq_q[1]       <= stage_seq_q[0];
    stage_bad_q[1]       <= stage_bad_q[0];
  end

  // PAGE BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_valid <= 4'd0;
    else
      for (int l = 0; l < 4; l++)
        bus_valid[l] <= stage_valid_q[1] & (stage_lane_q[1] == 2'(l));
  end

  always_ff @(posedge clk) begin
    bus_slot <= stage_lane_slot_q[1];
    bus_word <= stage_word_q[1];
    bus_seq  <= stage_seq_q[1];
    bus_bad  <= stage_bad_q[1];
    if (read_data_valid)
      bus_data <= read_data;
  end

  // STATUS
  assign idle       = !active_q & !next_valid_q & (stage_valid_q == 2'b00) & (bus_valid == 4'd0);
  assign lanes_idle = lane_busy_q == '0;

endmodule
