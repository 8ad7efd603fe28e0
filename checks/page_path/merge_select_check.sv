// Bounded check that the merge's grant and record select reach the result buffer's write register in one cycle.
module merge_select_check #(
  parameter int RESET_STEPS = 1,  // rst_n low from the first step
  parameter int LIVE_STEP = 4     // merge and lanes out of a clean reset
) (
  input logic       clk,
  input logic       res_ready,
  input logic       track,        // picks the record that is followed
  input logic [1:0] track_lane
);

  logic [15:0]  scan_out;
  logic         pg_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic [3:0]   step = '0;
  logic         rst_n;
  logic         live;

  always_ff @(posedge clk)
    if (step != '1)
      step <= step + 4'd1;

  assign rst_n = step >= 4'(RESET_STEPS);
  assign live  = step >= 4'(LIVE_STEP);

  pse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clken     (1'b0),
    .pg_valid      (1'b0),
    .pg_ready      (pg_ready),
    .pg_first      (1'b0),
    .pg_last       (1'b0),
    .pg_data       (256'd0),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // LANE PORTS
  // The packers are cut out, so each lane offers any record at any time. The
  // lane's side of the credit loop is assumed, with four credits from its
  // reset, one spent by each record and one returned by each credit pulse.
  logic [3:0]        rec_valid;
  logic [3:0][127:0] rec_data;
  logic [3:0]        rec_credit;
  logic [3:0]        lane_rst_n;
  logic [3:0][2:0]   credits;

  assign rec_valid  = dut.rec_valid;
  assign rec_data   = dut.rec_data;
  assign rec_credit = dut.rec_credit;
  assign lane_rst_n = dut.lane_rst_n;

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (!live || !lane_rst_n[l])
        credits[l] <= 3'd4;
      else
        credits[l] <= credits[l] - 3'(rec_valid[l]) + 3'(rec_credit[l]);

  always_comb
    for (int l = 0; l < 4; l++)
      if (!live || !lane_rst_n[l] || credits[l] == 3'd0)
        assume (!rec_valid[l]);

  // FOLLOWED RECORD
  // The solver picks one record. The records sent before it and not yet
  // credited are ahead of it, each later credit of its lane takes one away,
  // and the credit that finds none ahead is its own.
  logic         start;
  logic [2:0]   ahead;
  logic         armed = 1'b0;
  logic         done = 1'b0;
  logic [1:0]   lane_q;
  logic [2:0]   ahead_q;
  logic [2:0]   queued_q;       // records ahead when it was sent
  logic [127:0] expected_q;
  logic         own_credit;

  assign start      = live & track & !armed & rec_valid[track_lane];
  assign ahead      = 3'd4 - credits[track_lane] - 3'(rec_credit[track_lane]);
  assign own_credit = armed & !done & rec_credit[lane_q] & (ahead_q == 3'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      armed      <= 1'b1;
      lane_q     <= track_lane;
      ahead_q    <= ahead;
      queued_q   <= ahead;
      expected_q <= {rec_data[track_lane][127:6], track_lane, rec_data[track_lane][3:0]};
    end else if (armed && !done && rec_credit[lane_q]) begin
      if (ahead_q == 3'd0)
        done <= 1'b1;
      else
        ahead_q <= ahead_q - 3'd1;
    end
  end

  // OTHER RECORDS
  // Every other record carries one value of the solver's choice, held in a
  // register without a start value. That is enough to tell a wrong entry or
  // a mix of entries from the followed one, and keeps the unrolled FIFOs small.
  logic [127:0] other_record;

  always_ff @(posedge clk)
    other_record <= other_record;

  always_comb
    for (int l = 0; l < 4; l++)
      if (rec_valid[l] && !(start && track_lane == 2'(l)))
        assume (rec_data[l] == other_record);

  // RESULT SRAM PINS
  logic [1:0]        result_write;
  logic [1:0][127:0] result_data;

  assign result_write[0] = dut.u_result_buffer.u_bank0.ce & dut.u_result_buffer.u_bank0.we;
  assign result_write[1] = dut.u_result_buffer.u_bank1.ce & dut.u_result_buffer.u_bank1.we;
  assign result_data[0]  = dut.u_result_buffer.u_bank0.wdata;
  assign result_data[1]  = dut.u_result_buffer.u_bank1.wdata;

  // PROPERTIES
  // rec_credit is the grant registered on the edge that loads the write
  // register, so a write one cycle after the grant shows up at the SRAM pins
  // in the same step as the credit, with the head record of that lane.
  always_comb begin
    if (live) begin
      assert ((rec_credit & (rec_credit - 4'd1)) == 4'd0);
      assert (result_write != 2'b11);
      assert ((rec_credit != 4'd0) == (result_write != 2'd0));
      if (own_credit)
        assert (result_data[result_write[1]] == expected_q);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_cover
    always_comb cover (own_credit && lane_q == 2'(l) && queued_q >= 3'd2);
  end

endmodule
