# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# The AXI clock is clk through the clock gate of the divider, whose registered enable lets
# every second pulse pass. It is declared on the gate's output so that the tree is built through it.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The buffer SRAMs have a typical view only, so their delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Sign-off's functional mode holds both test controls low. The flow reads this file with them
# free, so that it builds their trees and repairs hold on the shift paths as well.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Hand-off timing views are written with TIMING_VIEW set, because a driving cell
# would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [get_ports pg_ready]
set_load 20 [get_ports {res_valid res_data*}]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_load 10 [get_ports scan_out*]

# CLOCK ARRIVAL
# Sign-off's port procedures. Synthesis may read no file outside the project, and before
# the clock tree they give the plain clock anyway, so the fallback times the ports alike.
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# PAGE PORT
set page_inputs [get_ports {pg_valid pg_first pg_last pg_data*}]
set_input_delay {*}$core -max 400 $page_inputs
set_input_delay {*}$core -min 0 $page_inputs
set_output_delay {*}$core -max 400 [get_ports pg_ready]
set_output_delay {*}$core -min 0 [get_ports pg_ready]

# RESULT PORT
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# AXI PORT
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI CLOCK PHASE
set_input_delay {*}$core -max 500 [get_ports axi_clken]
set_input_delay {*}$core -min 0 [get_ports axi_clken]

# TEST PORTS
# Static in functional operation. The budget only makes the flow build and repair their nets.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 100 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers. The bound keeps the first
# stage within one core cycle of the pin, and hold is not checked because the synchronizer
# resolves the capture edge.
set resets [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# FLOW ONLY
# With test_mode free the flow sees the synchronizer bypass, through which a reset pin or
# test_mode itself reaches the ready and valid ports in two gates, against the AXI clock.
# Those paths exist only in test mode, which sign-off times at 10 ns.
if {![info exists ::SIGNOFF_MODE]} {
  set_false_path -from [get_ports {rst_n s_axi_aresetn test_mode}] -to [all_outputs]
}
