source [file join [file dirname [info script]] common.tcl]

# The lane's views for the top come from its clock tree stage, so that the
# clock pin carries the tree's load and the arcs its latency. One corner a
# run, so that each view has its own corner's delays alone.
set corner $::env(VIEW_CORNER)
set flow(corners) [list $corner]
load_stage 7_clock
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name $flow(top)_$corner $view_dir/$flow(top)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$flow(top).lef
}
