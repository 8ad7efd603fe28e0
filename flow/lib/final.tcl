source [file join [file dirname [info script]] common.tcl]

load_stage 10_route_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose -report_file_name $report_dir/11_final_placement.rpt

set antenna_count [check_antennas -report_file $report_dir/11_final_antenna.rpt]
set channel [open $report_dir/11_final_antenna.txt w]
puts $channel "antenna violations $antenna_count"
close $channel
run_hook after_fill

# The extraction and the final timing report read the DEF (flow/flow.mk)
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
