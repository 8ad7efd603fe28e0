source [file join [file dirname [info script]] common.tcl]

load_stage 9_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose -report_file_name $report_dir/10_final_placement.rpt

set antenna_count [check_antennas -report_file $report_dir/10_final_antenna.rpt]
run_hook after_fill

# Sign-off extracts its own parasitics, and extraction drops the router's patches, so
# the database and DEF are written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build_dir/spef
write_spef $build_dir/spef/final.spef
read_spef $build_dir/spef/final.spef
report_stage 10_final
set channel [open $report_dir/10_final.rpt a]
puts $channel "antenna violations $antenna_count"
close $channel
