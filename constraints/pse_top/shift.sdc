# CLOCK
# Every clock gate is open in shift, so the AXI registers run on clk itself.
create_clock -name clk -period 10000 [get_ports clk]

# The flow times shift in one session with func, and the port procedures rank
# the registers of clk over every corner of both modes. The AXI registers are
# on clk only in shift, so the flow names their clock apart, with the same
# edges, and one of them cannot be chosen as the reference of the func ports.
if {![info exists ::SIGNOFF_MODE]} {
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_pins u_clock_divider.u_gate.u_icg/GCLK]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The buffer SRAMs have a typical view only, so their delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Scan shift: every flip-flop takes its scan input, every clock gate is open and both reset
# synchronizers are bypassed
# The flow reads this file with both free: the layout tool passes no edge
# through a clock gate whose test enable is held at 1, so the registers behind
# the gates would go untimed and the ports' reference register would be drawn
# from the rest.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {res_valid res_data*}]

# PORT BUDGETS
# Sign-off's port procedures. Synthesis may read no file outside the project, and before
# the clock tree they give the plain clock anyway, so the fallback times the ports alike.
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
set core [at_mean_arrival clk]

set inputs [get_ports {pg_valid pg_first pg_last pg_data* res_ready axi_clken scan_en test_mode scan_in* \
  s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# RESETS
# The tester holds both resets steady while it shifts. They stay asynchronous here and are
# bounded like any port, by the period less the 3.0 ns outside.
set resets [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 7000 -from $resets
set_false_path -hold -from $resets
