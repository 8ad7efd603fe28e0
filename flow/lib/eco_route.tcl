source [file join [file dirname [info script]] common.tcl]

# The routed start of the level's revision, edited by the script that the
# netlist edit wrote, placed and routed where it changed. Every start cell
# keeps its place, and the ECO stage's later steps may change only the new
# cells and the nets that the edit touched.
set flow(corners) {SS FF}
set flow(corner_modes) 1
read_kit
read_db $build_root/$flow(base)/final.odb
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# START
# Fill is taken out for the edit and put back, cell by cell, where no new
# cell stands (flow/lib/eco_final.tcl)
set start_cells [dict create]
set channel [open $build_dir/eco_start.txt w]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] 1
  puts $channel [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
close $channel
remove_fillers

# EDIT
set touched_nets [dict create]
set new_cells {}

proc eco_cell {name master} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "ECO cell $name of $master not created"
  }
  lappend ::new_cells $cell
}

proc eco_net {name} {
  odb::dbNet_create [block] $name
}

proc eco_term {inst pin} {
  set cell [[block] findInst $inst]
  if {$cell eq "NULL"} {
    error "ECO edit: no cell $inst"
  }
  set term [$cell findITerm $pin]
  if {$term eq "NULL"} {
    error "ECO edit: no pin $pin on $inst"
  }
  return $term
}

proc eco_connect {inst pin name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO edit: no net $name"
  }
  [eco_term $inst $pin] connect $net
  dict set ::touched_nets $name 1
}

proc eco_disconnect {inst pin} {
  set term [eco_term $inst $pin]
  set net [$term getNet]
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
  $term disconnect
}

global_route -start_incremental
source $build_dir/eco_edit.tcl
global_connect

# PLACEMENT
# Each new cell starts at the mean of the pins that it joins, new cells'
# pins counted from the second round on, and is legalized with every start
# cell locked
proc pin_places {cell placed} {
  set points {}
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || ![dict exists $placed [$inst getName]]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set placed $start_cells
foreach round {1 2 3} {
  foreach cell $new_cells {
    set points [pin_places $cell $placed]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $cell setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $cell setPlacementStatus PLACED
    dict set placed [$cell getName] 1
  }
}
foreach cell $new_cells {
  if {[$cell getPlacementStatus] ne "PLACED"} {
    error "ECO cell [$cell getName] joins no placed pin"
  }
}

set start_status [dict create]
foreach inst [[block] getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose -report_file_name $report_dir/12_eco_placement.rpt

# CONFINEMENT
# Start cells and the nets that the edit left alone are not to be touched by
# the repair that follows
foreach inst [[block] getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $touched_nets [$net getName]]} {
    set mine 0
    foreach term [$net getITerms] {
      if {![dict exists $start_cells [[$term getInst] getName]]} {
        set mine 1
        break
      }
    }
    if {!$mine} {
      $net setDoNotTouch 1
    }
  }
}

# ROUTING
# Only the nets whose pins changed are routed again
foreach name [dict keys $touched_nets] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/12_eco_congestion.rpt

lassign [split $flow(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc $report_dir/12_eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set channel [open $report_dir/12_eco_edit.rpt w]
puts $channel "cells added [llength $new_cells]"
puts $channel "nets touched [dict size $touched_nets]"
close $channel

# The placement status of the start is put back at the end of the ECO stage
set channel [open $build_dir/eco_status.txt w]
dict for {name status} $start_status {
  puts $channel [list $name $status]
}
close $channel
save_stage 9_route def
