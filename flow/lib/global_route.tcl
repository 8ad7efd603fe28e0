source [file join [file dirname [info script]] common.tcl]

# Setup at the slow corner and hold at the fast one, in one run, with scan
# shift at the fast one as well
set flow(corners) {SS FF}
set flow(shift_hold) 1
load_stage 7_clock
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_global_routing_layer_adjustment $flow(signal_layers) $flow(route_adjustment)
run_hook before_global_route

# GLOBAL ROUTE
# The route must end without overflow: global_route stops with an error otherwise.
global_route -congestion_report_file $report_dir/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean clock arrival, so the
# constraints are read again on the routed estimate, as sign-off reads them
# on its extraction
read_constraints
set_propagated_clock [all_clocks]
report_stage 8_groute_before_repair

# REPAIR ON GLOBAL ROUTES
# Repair and legalizing edit the routes incrementally, so that no net loses its guide.
# Slack beyond the margin goes back to power and area: cells are sized down
# and moved to the slower flavour where their paths allow.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $flow(routed_setup_margin)
repair_timing -recover_power 100 -setup_margin $flow(routed_setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin) {*}[repair_options hold]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_groute_congestion_final.rpt
check_placement -verbose -report_file_name $report_dir/8_groute_placement.rpt

estimate_parasitics -global_routing
report_stage 8_groute
save_stage 8_groute
