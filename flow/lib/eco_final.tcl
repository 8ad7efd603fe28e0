source [file join [file dirname [info script]] common.tcl]

# The last step of the ECO stage: the start's placement status and fill come
# back, and the final files are written as the flow's final stage writes them
load_stage 10_route_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# START STATUS
set channel [open $build_dir/eco_status.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name status
  set inst [[block] findInst $name]
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
close $channel
foreach net [[block] getNets] {
  $net setDoNotTouch 0
}

# FILL
# Each fill cell of the start comes back where no new cell overlaps it, and
# the rest of the gaps take new fill
proc overlaps {box others} {
  foreach other $others {
    lassign $other x0 y0 x1 y1
    if {[lindex $box 0] < $x1 && $x0 < [lindex $box 2] && [lindex $box 1] < $y1 && $y0 < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

# Start fill stood clear of every start cell, so only new cells can overlap it
set channel [open $build_dir/eco_start.txt]
set start_lines [split [string trim [read $channel]] \n]
close $channel
set start_names [dict create]
foreach line $start_lines {
  dict set start_names [lindex $line 0] 1
}
set occupied {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set restored 0
set dropped {}
foreach line $start_lines {
  lassign $line name master x y orient status
  if {![string match FILLER* $master] || [[block] findInst $name] ne "NULL"} {
    continue
  }
  set cell [[ord::get_db] findMaster $master]
  set box [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
  if {[overlaps $box $occupied]} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create [block] $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix ECO_FILLER_ $flow(fill_cells)
global_connect
check_placement -verbose -report_file_name $report_dir/11_final_placement.rpt

set channel [open $report_dir/12_eco_fill.rpt w]
puts $channel "start fill cells put back $restored"
puts $channel "start fill cells under new cells [llength $dropped]"
foreach name $dropped {
  puts $channel "  $name"
}
close $channel

set antenna_count [check_antennas -report_file $report_dir/11_final_antenna.rpt]
set channel [open $report_dir/11_final_antenna.txt w]
puts $channel "antenna violations $antenna_count"
close $channel

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
