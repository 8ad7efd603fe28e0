// Twelve 48-bit event counters and the snapshot behind COUNT_HI.
module pse_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_open,
  input  logic [1:0]  event_framing,
  input  logic [3:0]  event_page,
  input  logic [3:0]  event_tuple,
  input  logic [3:0]  event_match,
  input  logic [3:0]  event_replay,
  input  logic [3:0]  event_malformed,
  input  logic [3:0]  event_skip,
  input  logic [3:0]  event_bad_lp,
  input  logic        event_record,
  input  logic        event_pg_stall,
  input  logic        event_res_stall,
  input  logic [3:0]  read_index,
  input  logic        snapshot_strobe,
  output logic [31:0] count_low,
  output logic [15:0] snapshot_high
);

  localparam int COUNTERS = 12;

  // EVENT REGISTERS
  logic [2:0] step_q [COUNTERS];

  function automatic logic [2:0] ones(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++)
        step_q[i] <= 3'd0;
    end else begin
      step_q[0]  <= 3'(event_open);
      step_q[1]  <= 3'(event_framing);
      step_q[2]  <= ones(event_page);
      step_q[3]  <= ones(event_tuple);
      step_q[4]  <= ones(event_match);
      step_q[5]  <= ones(event_replay);
      step_q[6]  <= ones(event_malformed);
      step_q[7]  <= ones(event_skip);
      step_q[8]  <= ones(event_bad_lp);
      step_q[9]  <= 3'(event_record);
      step_q[10] <= 3'(event_pg_stall);
      step_q[11] <= 3'(event_res_stall);
    end
  end

  // COUNTERS
  logic [47:0] count_q [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++)
        count_q[i] <= 48'd0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        count_q[i] <= count_q[i] + 48'(step_q[i]);
    end
  end

  // READ AND SNAPSHOT
  // The strobe is high for a whole axi_clk cycle. The snapshot is therefore
  // taken twice and keeps the value of the edge on which the read completes.
  logic [47:0] selected;

  assign selected  = (read_index < 4'(COUNTERS)) ? count_q[read_index] : 48'd0;
  assign count_low = selected[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_high <= 16'd0;
    else if (snapshot_strobe)
      snapshot_high <= selected[47:32];
  end

endmodule
