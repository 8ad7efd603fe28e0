// Record merge from the four lanes into the result buffer.
module pse_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           rec_valid,
  input  logic [3:0][127:0]    rec_data,
  output logic [3:0]           rec_credit,
  input  logic                 space_ok,
  output logic                 write_valid,
  output logic [127:0]         write_data,
  output logic                 idle
);

  // LANE FIFOS
  // Bits [5:4] are left out of the store and the lane number fills them on the way out
  logic [125:0] entry_q [4][4];
  logic [1:0]   write_pointer_q [4];
  logic [1:0]   read_pointer_q [4];
  logic [2:0]   count_q [4];
  logic [3:0]   request;
  logic [3:0]   grant;

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rec_valid[l])
        entry_q[l][write_pointer_q[l]] <= {rec_data[l][127:6], rec_data[l][3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        write_pointer_q[l] <= 2'd0;
        read_pointer_q[l]  <= 2'd0;
        count_q[l]         <= 3'd0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (rec_valid[l])
          write_pointer_q[l] <= write_pointer_q[l] + 2'd1;
        if (grant[l])
          read_pointer_q[l] <= read_pointer_q[l] + 2'd1;
        count_q[l] <= count_q[l] + 3'(rec_valid[l]) - 3'(grant[l]);
      end
    end
  end

  // ARBITER
  logic [1:0] last_q;

  always_comb begin
    logic found;
    found = 1'b0;
    grant = 4'd0;
    for (int l = 0; l < 4; l++)
      request[l] = (count_q[l] != 3'd0) & space_ok;
    for (int step = 1; step <= 4; step++) begin
      if (!found && request[2'(last_q + 2'(step))]) begin
        grant[2'(last_q + 2'(step))] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_q <= 2'd3;
    else
      for (int l = 0; l < 4; l++)
        if (grant[l])
          last_q <= 2'(l);
  end

  // SELECT
  always_comb begin
    logic [125:0] head;
    write_data = '0;
    for (int l = 0; l < 4; l++) begin
      head = entry_q[l][read_pointer_q[l]];
      if (grant[l])
        write_data = write_data | {head[125:4], 2'(l), head[3:0]};
    end
  end

  assign write_valid = request != 4'd0;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_credit <= 4'd0;
    else
      rec_credit <= grant;
  end

  assign idle = (count_q[0] == 3'd0) & (count_q[1] == 3'd0) & (count_q[2] == 3'd0) & (count_q[3] == 3'd0);

endmodule
