source [file join [file dirname [info script]] common.tcl]

# Setup at the slow corner and hold at the fast one, on the extracted wires,
# each corner in a mode of its own as sign-off times them. The parasitics come
# before the constraints, so that the port budgets count from the register
# that sign-off chooses. The top's report in sign-off's reading leaves out the
# lane budgets that every repair keeps, and times the lanes by their views
# alone.
set flow(corners) {SS FF}
set flow(corner_modes) 1
set stage 11_final
if {[info exists ::env(FINAL_READING)] && $::env(FINAL_READING) eq "signoff"} {
  set flow(lane_budgets) 0
  set stage 11_final_signoff
}
load_stage final
read_spef $build_dir/spef/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_stage $stage
if {$stage ne "11_final"} {
  return
}
set source [open $report_dir/11_final_antenna.txt]
set antennas [read $source]
close $source
set channel [open $report_dir/11_final.rpt a]
puts -nonewline $channel $antennas
close $channel
