// Top level of the page scan and filter engine with its four lanes.
module pse_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clken,
  input  logic         pg_valid,
  output logic         pg_ready,
  input  logic         pg_first,
  input  logic         pg_last,
  input  logic [255:0] pg_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  pse_clock_divider u_clock_divider (
    .clk       (clk),
    .axi_clken (axi_clken),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  pse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  pse_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (s_axi_aresetn),
    .test_mode   (test_mode),
    .reset_n_out (axi_rst_n)
  );

  // INGEST
  logic         admit;
  logic         slot_free;
  logic [1:0]   slot_free_index;
  logic         write_claim;
  logic         write_valid;
  logic [1:0]   write_slot;
  logic [6:0]   write_word;
  logic [255:0] write_data;
  logic         page_valid;
  logic [1:0]   page_slot;
  logic [31:0]  page_seq;
  logic         page_bad;
  logic         page_take;
  logic         event_open;
  logic [1:0]   event_framing;
  logic         event_pg_stall;
  logic         ingest_empty;
  logic         ingest_quiet;

  pse_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pg_valid        (pg_valid),
    .pg_ready        (pg_ready),
    .pg_first        (pg_first),
    .pg_last         (pg_last),
    .pg_data         (pg_data),
    .admit           (admit),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .write_claim     (write_claim),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .write_data      (write_data),
    .page_valid      (page_valid),
    .page_slot       (page_slot),
    .page_seq        (page_seq),
    .page_bad        (page_bad),
    .page_take       (page_take),
    .event_open      (event_open),
    .event_framing   (event_framing),
    .event_stall     (event_pg_stall),
    .empty           (ingest_empty),
    .quiet           (ingest_quiet)
  );

  logic         read_valid;
  logic [1:0]   read_slot;
  logic [6:0]   read_word;
  logic         read_accept;
  logic         read_data_valid;
  logic [255:0] read_data;

  pse_ingest_buffer u_ingest_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_claim     (write_claim),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_accept     (read_accept),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  // DISTRIBUTION
  logic [3:0]   slot_release;
  logic [3:0]   slot_index;
  logic [3:0]   bus_valid;
  logic         bus_slot;
  logic [6:0]   bus_word;
  logic [31:0]  bus_seq;
  logic         bus_bad;
  logic [255:0] bus_data;
  logic         distributor_idle;
  logic         lanes_idle;

  pse_distributor u_distributor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .page_valid        (page_valid),
    .page_slot         (page_slot),
    .page_seq          (page_seq),
    .page_bad          (page_bad),
    .page_take         (page_take),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_word         (read_word),
    .read_accept       (read_accept),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .slot_free         (slot_free),
    .slot_free_index   (slot_free_index),
    .lane_release      (slot_release),
    .lane_release_slot (slot_index),
    .bus_valid         (bus_valid),
    .bus_slot          (bus_slot),
    .bus_word          (bus_word),
    .bus_seq           (bus_seq),
    .bus_bad           (bus_bad),
    .bus_data          (bus_data),
    .idle              (distributor_idle),
    .lanes_idle        (lanes_idle)
  );

  // STATIONS
  logic                 config_valid;
  logic [4:0]           config_addr;
  logic [31:0]          config_data;
  logic [3:0]           lane_rst_n;
  logic [3:0]           fill_valid;
  logic [3:0]           fill_slot;
  logic [3:0][6:0]      fill_word;
  logic [3:0][255:0]    fill_data;
  logic [3:0][31:0]     fill_seq;
  logic [3:0]           fill_bad;
  logic [3:0]           cfg_valid;
  logic [3:0][4:0]      cfg_addr;
  logic [3:0][31:0]     cfg_data;

  pse_lane_station u_station0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bus_valid    (bus_valid[0]),
    .bus_slot     (bus_slot),
    .bus_word     (bus_word),
    .bus_seq      (bus_seq),
    .bus_bad      (bus_bad),
    .bus_data     (bus_data),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .lane_rst_n   (lane_rst_n[0]),
    .fill_valid   (fill_valid[0]),
    .fill_slot    (fill_slot[0]),
    .fill_word    (fill_word[0]),
    .fill_data    (fill_data[0]),
    .fill_seq     (fill_seq[0]),
    .fill_bad     (fill_bad[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_data     (cfg_data[0])
  );

  pse_lane_station u_station1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bus_valid    (bus_valid[1]),
    .bus_slot     (bus_slot),
    .bus_word     (bus_word),
    .bus_seq      (bus_seq),
    .bus_bad      (bus_bad),
    .bus_data     (bus_data),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .lane_rst_n   (lane_rst_n[1]),
    .fill_valid   (fill_valid[1]),
    .fill_slot    (fill_slot[1]),
    .fill_word    (fill_word[1]),
    .fill_data    (fill_data[1]),
    .fill_seq     (fill_seq[1]),
    .fill_bad     (fill_bad[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_data     (cfg_data[1])
  );

  pse_lane_station u_station2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bus_valid    (bus_valid[2]),
    .bus_slot     (bus_slot),
    .bus_word     (bus_word),
    .bus_seq      (bus_seq),
    .bus_bad      (bus_bad),
    .bus_data     (bus_data),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .lane_rst_n   (lane_rst_n[2]),
    .fill_valid   (fill_valid[2]),
    .fill_slot    (fill_slot[2]),
    .fill_word    (fill_word[2]),
    .fill_data    (fill_data[2]),
    .fill_seq     (fill_seq[2]),
    .fill_bad     (fill_bad[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_data     (cfg_data[2])
  );

  pse_lane_station u_station3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bus_valid    (bus_valid[3]),
    .bus_slot     (bus_slot),
    .bus_word     (bus_word),
    .bus_seq      (bus_seq),
    .bus_bad      (bus_bad),
    .bus_data     (bus_data),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .lane_rst_n   (lane_rst_n[3]),
    .fill_valid   (fill_valid[3]),
    .fill_slot    (fill_slot[3]),
    .fill_word    (fill_word[3]),
    .fill_data    (fill_data[3]),
    .fill_seq     (fill_seq[3]),
    .fill_bad     (fill_bad[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_data     (cfg_data[3])
  );

  // LANES
  logic [3:0]        rec_valid;
  logic [3:0][127:0] rec_data;
  logic [3:0]        rec_credit;
  logic [3:0]        evt_page;
  logic [3:0]        evt_tuple;
  logic [3:0]        evt_match;
  logic [3:0]        evt_replay;
  logic [3:0]        evt_malformed;
  logic [3:0]        evt_skip;
  logic [3:0]        evt_bad_lp;

  pse_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .fill_valid    (fill_valid[0]),
    .fill_slot     (fill_slot[0]),
    .fill_word     (fill_word[0]),
    .fill_data     (fill_data[0]),
    .fill_seq      (fill_seq[0]),
    .fill_bad      (fill_bad[0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_credit    (rec_credit[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_data      (cfg_data[0]),
    .slot_release  (slot_release[0]),
    .slot_index    (slot_index[0]),
    .evt_page      (evt_page[0]),
    .evt_tuple     (evt_tuple[0]),
    .evt_match     (evt_match[0]),
    .evt_replay    (evt_replay[0]),
    .evt_malformed (evt_malformed[0]),
    .evt_skip      (evt_skip[0]),
    .evt_bad_lp    (evt_bad_lp[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  pse_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .fill_valid    (fill_valid[1]),
    .fill_slot     (fill_slot[1]),
    .fill_word     (fill_word[1]),
    .fill_data     (fill_data[1]),
    .fill_seq      (fill_seq[1]),
    .fill_bad      (fill_bad[1]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_credit    (rec_credit[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_data      (cfg_data[1]),
    .slot_release  (slot_release[1]),
    .slot_index    (slot_index[1]),
    .evt_page      (evt_page[1]),
    .evt_tuple     (evt_tuple[1]),
    .evt_match     (evt_match[1]),
    .evt_replay    (evt_replay[1]),
    .evt_malformed (evt_malformed[1]),
    .evt_skip      (evt_skip[1]),
    .evt_bad_lp    (evt_bad_lp[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pse_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .fill_valid    (fill_valid[2]),
    .fill_slot     (fill_slot[2]),
    .fill_word     (fill_word[2]),
    .fill_data     (fill_data[2]),
    .fill_seq      (fill_seq[2]),
    .fill_bad      (fill_bad[2]),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_credit    (rec_credit[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_data      (cfg_data[2]),
    .slot_release  (slot_release[2]),
    .slot_index    (slot_index[2]),
    .evt_page      (evt_page[2]),
    .evt_tuple     (evt_tuple[2]),
    .evt_match     (evt_match[2]),
    .evt_replay    (evt_replay[2]),
    .evt_malformed (evt_malformed[2]),
    .evt_skip      (evt_skip[2]),
    .evt_bad_lp    (evt_bad_lp[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pse_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .fill_valid    (fill_valid[3]),
    .fill_slot     (fill_slot[3]),
    .fill_word     (fill_word[3]),
    .fill_data     (fill_data[3]),
    .fill_seq      (fill_seq[3]),
    .fill_bad      (fill_bad[3]),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_credit    (rec_credit[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_data      (cfg_data[3]),
    .slot_release  (slot_release[3]),
    .slot_index    (slot_index[3]),
    .evt_page      (evt_page[3]),
    .evt_tuple     (evt_tuple[3]),
    .evt_match     (evt_match[3]),
    .evt_replay    (evt_replay[3]),
    .evt_malformed (evt_malformed[3]),
    .evt_skip      (evt_skip[3]),
    .evt_bad_lp    (evt_bad_lp[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // MERGE AND RESULTS
  logic         space_ok;
  logic         merge_valid;
  logic [127:0] merge_data;
  logic         merge_idle;
  logic         event_record;
  logic         event_res_stall;
  logic         result_empty;

  pse_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .space_ok    (space_ok),
    .write_valid (merge_valid),
    .write_data  (merge_data),
    .idle        (merge_idle)
  );

  pse_result_buffer u_result_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_valid  (merge_valid),
    .write_data   (merge_data),
    .space_ok     (space_ok),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .event_record (event_record),
    .event_stall  (event_res_stall),
    .empty        (result_empty)
  );

  // CONFIGURATION
  logic [8:0]       prog_prefix;
  logic [7:0][11:0] prog_explen;
  logic [18:0]      prog_field_a;
  logic [63:0]      prog_const_a;
  logic [18:0]      prog_field_b;
  logic [63:0]      prog_const_b;
  logic             commit_request;
  logic             commit_done;
  logic             configured;
  logic             commit_quiet;
  logic             engine_empty_q;

  assign commit_quiet = ingest_quiet & distributor_idle & lanes_idle & merge_idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      engine_empty_q <= 1'b0;
    else
      engine_empty_q <= ingest_empty & distributor_idle & lanes_idle & merge_idle & result_empty;
  end

  pse_config u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .prog_prefix    (prog_prefix),
    .prog_explen    (prog_explen),
    .prog_field_a   (prog_field_a),
    .prog_const_a   (prog_const_a),
    .prog_field_b   (prog_field_b),
    .prog_const_b   (prog_const_b),
    .commit_request (commit_request),
    .commit_done    (commit_done),
    .quiet          (commit_quiet),
    .admit          (admit),
    .configured     (configured),
    .cfg_valid      (config_valid),
    .cfg_addr       (config_addr),
    .cfg_data       (config_data)
  );

  // COUNTERS
  logic [3:0]  count_index;
  logic        snapshot_strobe;
  logic [31:0] count_low;
  logic [15:0] snapshot_high;

  pse_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .event_open      (event_open),
    .event_framing   (event_framing),
    .event_page      (evt_page),
    .event_tuple     (evt_tuple),
    .event_match     (evt_match),
    .event_replay    (evt_replay),
    .event_malformed (evt_malformed),
    .event_skip      (evt_skip),
    .event_bad_lp    (evt_bad_lp),
    .event_record    (event_record),
    .event_pg_stall  (event_pg_stall),
    .event_res_stall (event_res_stall),
    .read_index      (count_index),
    .snapshot_strobe (snapshot_strobe),
    .count_low       (count_low),
    .snapshot_high   (snapshot_high)
  );

  // REGISTERS
  pse_regs u_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .prog_prefix     (prog_prefix),
    .prog_explen     (prog_explen),
    .prog_field_a    (prog_field_a),
    .prog_const_a    (prog_const_a),
    .prog_field_b    (prog_field_b),
    .prog_const_b    (prog_const_b),
    .commit_request  (commit_request),
    .commit_done     (commit_done),
    .configured      (configured),
    .engine_empty    (engine_empty_q),
    .count_index     (count_index),
    .snapshot_strobe (snapshot_strobe),
    .count_low       (count_low),
    .snapshot_high   (snapshot_high)
  );

endmodule
