// Bounded check that a page word read from the ingest buffer is written into its lane's banks within the latency budget.
module page_path_check #(
  parameter int LIMIT = 7,   // edges from the read edge to the bank write edge
  parameter int WARMUP = 3   // steps before the reset synchronizers have flushed
) (
  input logic         clk,
  input logic         pg_valid,
  input logic         pg_first,
  input logic         pg_last,
  input logic [255:0] pg_data,
  input logic         res_ready,
  input logic         track        // picks the read that is followed
);

  logic [15:0]  scan_out;
  logic         pg_ready;
  logic         res_valid;
  logic [127:0] res_data;

  // The registers start from any state and rst_n stays high. Only reads whose
  // address register was loaded inside the trace are followed.
  pse_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clken     (1'b0),
    .pg_valid      (pg_valid),
    .pg_ready      (pg_ready),
    .pg_first      (pg_first),
    .pg_last       (pg_last),
    .pg_data       (pg_data),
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

  // INGEST SRAM PINS
  logic [1:0]       read_ce;
  logic [1:0]       read_we;
  logic [1:0][7:0]  read_addr;
  logic [1:0][255:0] read_rdata;

  assign read_ce[0]    = dut.u_ingest_buffer.u_bank0_low.ce;
  assign read_we[0]    = dut.u_ingest_buffer.u_bank0_low.we;
  assign read_addr[0]  = dut.u_ingest_buffer.u_bank0_low.addr;
  assign read_rdata[0] = {dut.u_ingest_buffer.u_bank0_high.rdata, dut.u_ingest_buffer.u_bank0_low.rdata};
  assign read_ce[1]    = dut.u_ingest_buffer.u_bank1_low.ce;
  assign read_we[1]    = dut.u_ingest_buffer.u_bank1_low.we;
  assign read_addr[1]  = dut.u_ingest_buffer.u_bank1_low.addr;
  assign read_rdata[1] = {dut.u_ingest_buffer.u_bank1_high.rdata, dut.u_ingest_buffer.u_bank1_low.rdata};

  // The two halves of a bank share their controls
  always_comb begin
    assert (dut.u_ingest_buffer.u_bank0_high.ce == read_ce[0]);
    assert (dut.u_ingest_buffer.u_bank0_high.we == read_we[0]);
    assert (dut.u_ingest_buffer.u_bank0_high.addr == read_addr[0]);
    assert (dut.u_ingest_buffer.u_bank1_high.ce == read_ce[1]);
    assert (dut.u_ingest_buffer.u_bank1_high.we == read_we[1]);
    assert (dut.u_ingest_buffer.u_bank1_high.addr == read_addr[1]);
  end

  // LANE BANK PINS
  // A lane writes a page word when all four of its banks are enabled for a write
  logic [3:0]            lane_write;
  logic [3:0][3:0][7:0]  lane_row;
  logic [3:0][255:0]     lane_data;

  `define LANE_BANKS(l, lane) \
    for (genvar bank = 0; bank < 4; bank++) begin : g_pins_``l \
      logic ce, we; \
      assign ce = lane.u_page_bank.g_bank[bank].u_sram.ce; \
      assign we = lane.u_page_bank.g_bank[bank].u_sram.we; \
      assign lane_row[l][bank] = lane.u_page_bank.g_bank[bank].u_sram.addr; \
      assign lane_data[l][64*bank +: 64] = lane.u_page_bank.g_bank[bank].u_sram.wdata; \
    end \
    assign lane_write[l] = &{g_pins_``l[0].ce & g_pins_``l[0].we, g_pins_``l[1].ce & g_pins_``l[1].we, \
                             g_pins_``l[2].ce & g_pins_``l[2].we, g_pins_``l[3].ce & g_pins_``l[3].we};

  `LANE_BANKS(0, dut.u_lane0)
  `LANE_BANKS(1, dut.u_lane1)
  `LANE_BANKS(2, dut.u_lane2)
  `LANE_BANKS(3, dut.u_lane3)

  // STEP COUNT
  logic [4:0] step = '0;

  always_ff @(posedge clk)
    if (step != '1)
      step <= step + 5'd1;

  // FOLLOWED READ
  // The solver chooses one read edge at or after WARMUP. Its data is the
  // SRAM output in the step after that edge, and it must be written within
  // LIMIT edges into the lane the distributor chose, at the same row in all
  // four banks. The lane is taken from the distributor's first read stage,
  // which is loaded on the edge that loads the SRAM address.
  logic         start;
  logic         start_bank;
  logic [1:0]   start_lane;
  logic         armed = 1'b0;
  logic         following = 1'b0;
  logic         delivered = 1'b0;
  logic [3:0]   age = '0;         // edge that the bank pins of this step will meet
  logic         bank_q;
  logic [6:0]   word_q;
  logic [255:0] data_q;
  logic [1:0]   lane_q;

  assign start_bank = !(read_ce[0] & !read_we[0]);
  assign start_lane = dut.u_distributor.stage_lane_q[0];
  assign start      = track & !armed & (step >= 5'(WARMUP))
                    & read_ce[start_bank] & !read_we[start_bank];

  always_ff @(posedge clk) begin
    if (start) begin
      armed  <= 1'b1;
      bank_q <= start_bank;
      word_q <= {read_addr[start_bank][5:0], start_bank};
      lane_q <= start_lane;
    end
    if (armed && !following) begin
      following <= 1'b1;
      data_q    <= read_rdata[bank_q];
      age       <= 4'd2;
    end else if (following && age != 4'hf) begin
      age <= age + 4'd1;
    end
  end

  logic hit;

  assign hit = following && lane_write[lane_q] && lane_data[lane_q] == data_q
             && lane_row[lane_q][0][6:0] == word_q && lane_row[lane_q][1][6:0] == word_q
             && lane_row[lane_q][2][6:0] == word_q && lane_row[lane_q][3][6:0] == word_q;

  always_ff @(posedge clk)
    if (hit)
      delivered <= 1'b1;

  // PROPERTIES
  always_comb
    if (following && !delivered)
      assert (age <= 4'(LIMIT));

  for (genvar l = 0; l < 4; l++) begin : g_cover
    always_comb cover (start && start_lane == 2'(l));
  end

endmodule
