# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The page bank SRAMs have a typical view only, so their delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Scan shift: every flip-flop takes its scan input and every clock gate is open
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

# PORT BUDGETS
# Sign-off's port procedures. Synthesis may read no file outside the project, and before
# the clock tree they give the plain clock anyway, so the fallback times the ports alike.
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
set core [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs

set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The top's registers drive the page words, configuration and credits in shift
# too, and its registers take the records, so these keep their functional
# minimums
set_input_delay {*}$core -min 20 [get_ports {fill_* cfg_* rec_credit}]
set_output_delay {*}$core -min -30 [get_ports {rec_valid rec_data* slot_* evt_* scan_out*}]
