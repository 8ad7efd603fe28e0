source [file join [file dirname [info script]] common.tcl]

set flow(corners) {SS FF}
load_stage 8_groute
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
run_hook before_detail_route

# DETAILED ROUTE
lassign [split $flow(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc $report_dir/9_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
set antenna_count [check_antennas -report_file $report_dir/9_route_antenna.rpt]
puts "antenna violations $antenna_count"

# TIMING ON ROUTED WIRES
# The tool's own repair on extracted parasitics runs here where the hook gives one.
run_hook after_detail_route

save_stage 9_route def
