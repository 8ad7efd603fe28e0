# SOUTH-EDGE PIN ORDER
# Fixed before the first floorplan and never changed: west to east, each bus
# from bit 0, in the order of the interface note.
set pin_order [concat \
  pg_valid pg_ready pg_first pg_last [bus_bits pg_data 256] \
  clk rst_n s_axi_aresetn axi_clken \
  scan_en test_mode [bus_bits scan_in 16] [bus_bits scan_out 16] \
  s_axi_awvalid s_axi_awready [bus_bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus_bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus_bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] \
  res_valid res_ready [bus_bits res_data 128]]
