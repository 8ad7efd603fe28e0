// Both resets held for their minimum length with idle inputs, then released, while every control output is watched for X.
`timescale 1ns/1ps

module reset_x_bench;

  localparam int RESET_CYCLES = 16;   // minimum length of either reset
  localparam int RUN_CYCLES   = 64;   // watched after the release

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         axi_clken = 1'b0;
  wire          pg_ready;
  wire          res_valid;
  wire  [127:0] res_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [15:0]  scan_out;

  always #0.5 clk = ~clk;

  pse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clken     (axi_clken),
    .pg_valid      (1'b0),
    .pg_ready      (pg_ready),
    .pg_first      (1'b0),
    .pg_last       (1'b0),
    .pg_data       (256'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // AXI CLOCK PHASE
  // axi_clken is launched high from even edges and low from odd ones, so it
  // is sampled high one edge before each rising edge of the AXI clock
  int edges = 0;

  always @(posedge clk) begin
    axi_clken <= (edges % 2) == 0;
    edges <= edges + 1;
  end

  // WATCHED SIGNALS
  // Top ports, then the valid and credit signals at each lane's pins. The
  // lane pins have the same names in the RTL and in a netlist.
  localparam int WATCHED = 7 + 4 * 12;

  logic [WATCHED-1:0] watched;
  string              names [WATCHED];

  assign watched[6:0] = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                         s_axi_awready, res_valid, pg_ready};

  initial begin
    names[0] = "pg_ready";
    names[1] = "res_valid";
    names[2] = "s_axi_awready";
    names[3] = "s_axi_wready";
    names[4] = "s_axi_bvalid";
    names[5] = "s_axi_arready";
    names[6] = "s_axi_rvalid";
  end

  `define LANE_PINS(l, lane) \
    assign watched[7 + 12 * l +: 12] = {lane.evt_bad_lp, lane.evt_skip, lane.evt_malformed, \
                                        lane.evt_replay, lane.evt_match, lane.evt_tuple, \
                                        lane.evt_page, lane.slot_release, lane.rec_credit, \
                                        lane.rec_valid, lane.cfg_valid, lane.fill_valid}; \
    initial begin \
      names[7 + 12 * l + 0]  = `"u_lane``l.fill_valid`"; \
      names[7 + 12 * l + 1]  = `"u_lane``l.cfg_valid`"; \
      names[7 + 12 * l + 2]  = `"u_lane``l.rec_valid`"; \
      names[7 + 12 * l + 3]  = `"u_lane``l.rec_credit`"; \
      names[7 + 12 * l + 4]  = `"u_lane``l.slot_release`"; \
      names[7 + 12 * l + 5]  = `"u_lane``l.evt_page`"; \
      names[7 + 12 * l + 6]  = `"u_lane``l.evt_tuple`"; \
      names[7 + 12 * l + 7]  = `"u_lane``l.evt_match`"; \
      names[7 + 12 * l + 8]  = `"u_lane``l.evt_replay`"; \
      names[7 + 12 * l + 9]  = `"u_lane``l.evt_malformed`"; \
      names[7 + 12 * l + 10] = `"u_lane``l.evt_skip`"; \
      names[7 + 12 * l + 11] = `"u_lane``l.evt_bad_lp`"; \
    end

  `LANE_PINS(0, dut.u_lane0)
  `LANE_PINS(1, dut.u_lane1)
  `LANE_PINS(2, dut.u_lane2)
  `LANE_PINS(3, dut.u_lane3)

  // RESET AND WATCH
  // Both resets are low for RESET_CYCLES edges and released together. Every
  // watched signal must be known from then on. With the inputs idle and no
  // commit each must also stay low, because the engine is unconfigured and
  // nothing may be offered or accepted.
  int unknown [WATCHED];
  int high [WATCHED];
  int first_bad [WATCHED];
  int errors = 0;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      unknown[index] = 0;
      high[index] = 0;
      first_bad[index] = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index]) || watched[index]) begin
          if (first_bad[index] < 0)
            first_bad[index] = cycle;
          if ($isunknown(watched[index]))
            unknown[index]++;
          else
            high[index]++;
        end
      end
    end

    // RESULTS
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index] != 0 || high[index] != 0) begin
        $display("FAIL %s: X in %0d cycles, high in %0d, first %0d cycles after the release",
                 names[index], unknown[index], high[index], first_bad[index]);
        errors++;
      end
    end
    if (errors != 0)
      $error("%0d of %0d control signals were unknown or high", errors, WATCHED);
    else
      $display("PASS %0d control signals known and low for %0d cycles after %0d cycles of both resets",
               WATCHED, RUN_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
