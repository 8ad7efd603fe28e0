source [file join [file dirname [info script]] common.tcl]

# Setup at the slow corner and hold at the fast one, in one run
set flow(corners) {SS FF}
load_stage 6_repair
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set flow(clock_options) {}
source $level_dir/clock.tcl
run_hook before_clock

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf $flow(clock_root) \
  -sink_clustering_size $flow(clock_cluster) {*}$flow(clock_options)

# PARTITION CLOCK PINS
# A level that holds partitions may name the buffer that drives their clock pins
if {[info exists flow(partition_clock_buffer)]} {
  foreach pin [get_pins $flow(partition_clock_pins)] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        error "[get_full_name $pin] is driven by [get_full_name $cell], which is no buffer"
      }
      replace_cell $cell $flow(partition_clock_buffer)
    }
  }
}

# Port budgets follow the tree's latency, so the constraints are read again
# once the tree stands, before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin) {*}[repair_options hold]
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_clock_placement.rpt

estimate_parasitics -placement
with_output_to_variable skew {report_clock_skew}
report_stage 7_clock
set channel [open $report_dir/7_clock.rpt a]
puts $channel $skew
close $channel
save_stage 7_clock def
