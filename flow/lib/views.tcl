source [file join [file dirname [info script]] common.tcl]

# The level's views for the top and the hand-off come from its routed database,
# so that the clock pin carries the tree's load and the arcs its latency on
# extracted wires. One corner a run, so that each view has its own corner's
# delays alone.
set corner $::env(VIEW_CORNER)
set flow(corners) [list $corner]
load_stage final

# PARASITICS
# The final stage's extraction. The kit has one set of extraction rules, so the
# same wires serve every corner. Each corner's copy is read by the flat timing.
file copy -force $build_dir/spef/final.spef $build_dir/spef/$flow(top)_$corner.spef
read_spef $build_dir/spef/$flow(top)_$corner.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# VIEWS
set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name $flow(top)_$corner $view_dir/$flow(top)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$flow(top).lef
}
