rtl/pse_top.sv
rtl/pse_reset_sync.sv
rtl/pse_clock_divider.sv
rtl/pse_ingest.sv
rtl/pse_ingest_buffer.sv
rtl/pse_distributor.sv
rtl/pse_lane_station.sv
rtl/pse_lane.sv
rtl/pse_fill_port.sv
rtl/pse_bank_arbiter.sv
rtl/pse_round_robin.sv
rtl/pse_page_bank.sv
rtl/pse_merge.sv
rtl/pse_result_buffer.sv
cut/pse_clock_gate.sv
cut/pse_sram_256x128.sv
cut/pse_sram_256x64.sv
cut/pse_config.sv
cut/pse_regs.sv
cut/pse_counters.sv
cut/pse_lane_config.sv
cut/pse_lp_walker.sv
cut/pse_cursor.sv
cut/pse_predicate.sv
cut/pse_result_packer.sv
cut/pse_read_crossbar.sv
