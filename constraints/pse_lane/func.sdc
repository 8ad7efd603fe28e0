# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The page bank SRAMs have a typical view only, so their delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Sign-off's functional mode holds both test controls low. The flow reads this file with them
# free, so that it builds their trees and repairs hold on the shift paths as well.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views for the top are written with TIMING_VIEW set, because a driving cell
# would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Sign-off's port procedures. Synthesis may read no file outside the project, and before
# the clock tree they give the plain clock anyway, so the fallback times the ports alike.
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
set core [at_mean_arrival clk]

# Page words and configuration from the lane's station, credits from the merge.
# Each comes straight from a top register, whose clock-to-output at FF is
# 35 ps or more, so the inputs change no sooner than 20 ps after the lane's
# mean clock arrival. The top is held to that, and the lane needs no hold
# buffers for an input that could change at its clock.
set data_inputs [get_ports {fill_* cfg_* rec_credit}]
set_input_delay {*}$core -max 600 $data_inputs
set_input_delay {*}$core -min 20 $data_inputs

# Reset from the station register, which fans out to every register of the lane
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Test inputs from the top's pins, which fan out to every scan flop and clock gate
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 550 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Records, slot release, counter events and scan chain ends. Each leaves a
# lane register, so it changes 30 ps or more after the mean clock arrival,
# and the top's registers behind it are timed with that.
set outputs [get_ports {rec_valid rec_data* slot_* evt_* scan_out*}]
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min -30 $outputs
