source [file join [file dirname [info script]] common.tcl]

# Hold at the fast corner and setup at the slow one, each corner in a mode of
# its own as sign-off times them
set flow(corners) {SS FF}
set flow(corner_modes) 1
set flow(shift_hold) 1
load_stage 9_route
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# TIMING ON EXTRACTED WIRES
# Every routed net takes the extractor's parasitics. A net that the repair
# adds or changes is estimated from its global route until it is routed.
# The parasitics come before the constraints, because the port budgets count
# from the register nearest the mean clock arrival, which the wires decide.
# Read the other way round, the top's page inputs chose a register 3.5 ps
# earlier at FF than sign-off chose, and showed that much more hold slack.
estimate_parasitics -global_routing
read_spef $build_dir/9_route.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage 10_route_repair_before

# REPAIR
# Cells that the repair adds or sizes are legalized in place, and only the
# nets that they touch are routed again. Hold is repaired only where it misses
# the margin.
global_route -start_incremental
repair_timing -hold -hold_margin $flow(hold_margin) {*}[repair_options route_hold]
repair_timing -setup -setup_margin $flow(routed_setup_margin) {*}[repair_options route_setup]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/10_route_repair_congestion.rpt
check_placement -verbose -report_file_name $report_dir/10_route_repair_placement.rpt

lassign [split $flow(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc $report_dir/10_route_repair_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set antenna_count [check_antennas -report_file $report_dir/10_route_repair_antenna.rpt]
puts "antenna violations $antenna_count"

save_stage 10_route_repair def
