source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
read_constraints

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [location [$iterm getInst]]
  }
  return [list $x $y]
}

# A net of its own for an output pin, so that it can start a chain segment
proc own_net {iterm name} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  set net [odb::dbNet_create [block] $name]
  $iterm connect $net
  return $net
}

# The output port takes the given net. The logic that held it (port buffers
# after a tie cell) goes once nothing else reads it.
proc drive_port {port_name net} {
  set port [[block] findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL" && $old ne $net} {
    $port disconnect
    sweep_net $old
  }
  $port connect $net
}

proc sweep_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep_net $input
  }
}

# Nearest-neighbour order from a start point
proc order_chain {flops start} {
  set points {}
  foreach inst $flops {
    lappend points [concat [location $inst] [list $inst]]
  }
  lassign $start x y
  set order {}
  while {[llength $points]} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lassign $point x y inst
    lappend order $inst
  }
  return $order
}

# CHAIN MEMBERS
set flops [insts_of_master SDFH*]
set chain_count $flow(scan_chains)
set blocks {}
if {[info exists flow(scan_blocks)]} {
  foreach name $flow(scan_blocks) {
    lappend blocks [[block] findInst $name]
  }
}

# Flops are shared out by x, west to east, so that each chain's own flops lie
# under the block whose segment leads it.
set by_x {}
foreach inst $flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set total [llength $by_x]
set shares {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set share {}
  foreach pair [lrange $by_x $first $last] {
    lappend share [lindex $pair 1]
  }
  lappend shares $share
}

# STITCH
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [[block] findNet "scan_in\[$chain\]"]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create [block] "scan_in\[$chain\]"]
    [[block] findBTerm "scan_in\[$chain\]"] connect $head
  }
  set start [port_location "scan_in\[$chain\]"]
  set length 0

  # Segment inside a hardened block, between its own scan pins
  if {[llength $blocks]} {
    set block_inst [lindex $blocks [expr {$chain / $flow(scan_block_chains)}]]
    set inner [expr {$chain % $flow(scan_block_chains)}]
    set block_in [$block_inst findITerm "scan_in\[$inner\]"]
    if {[$block_in getNet] ne "NULL"} {
      $block_in disconnect
    }
    $block_in connect $head
    set block_out [$block_inst findITerm "scan_out\[$inner\]"]
    set head [own_net $block_out "scan_chain${chain}_[$block_inst getName]"]
    set start [pin_location $block_out]
    lappend report "chain $chain block [$block_inst getName] scan_in\[$inner\] scan_out\[$inner\]"
  }

  set order [order_chain [lindex $shares $chain] $start]

  # The chain must not end on a synchronizer's first stage
  set last [lindex $order end]
  foreach pattern $flow(scan_not_last) {
    if {[string match $pattern [$last getName]] && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }
  }

  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $head
    set out [$inst findITerm QN]
    set head [$out getNet]
    if {$head eq "NULL"} {
      set head [own_net $out "scan_chain${chain}_$length"]
    }
    incr length
  }
  drive_port "scan_out\[$chain\]" $head
  lappend report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

# SCAN ENABLE TREE
# Every scan flop reads the enable, so it gets a tree of buffers by place:
# clusters of 6 um squares, then of 24 and 96 um squares, each behind one buffer.
proc cluster {items size} {
  set by_position {}
  foreach item $items {
    lassign $item x y
    lappend by_position [list [expr {int($x / $size)}] [expr {int($y / $size)}] $item]
  }
  set groups [dict create]
  foreach entry $by_position {
    dict lappend groups "[lindex $entry 0],[lindex $entry 1]" [lindex $entry 2]
  }
  return [dict values $groups]
}

proc buffer_group {items net master index} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set count [llength $items]
  set name "scan_en_tree_$index"
  set buffer [odb::dbInst_create [block] $master $name]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create [block] "${name}_out"]
  [$buffer findITerm Y] connect $out_net
  [$buffer findITerm A] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $out_net
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] [$buffer findITerm A]]
}

set enable_net [[block] findNet scan_en]
set master [[ord::get_db] findMaster $flow(scan_enable_buffer)]
set leaves {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
    lappend leaves [concat [pin_location $iterm] [list $iterm]]
  }
}
set index 0
set level_items $leaves
foreach size [list [um 6] [um 24] [um 96]] {
  set next {}
  foreach group [cluster $level_items $size] {
    lappend next [buffer_group $group $enable_net $master [incr index]]
  }
  set level_items $next
}
lappend report "scan_en buffers $index for [llength $leaves] enables, [llength $level_items] at the root"

set channel [open $report_dir/5_scan_chains.rpt w]
puts $channel [join $report \n]
close $channel

global_connect
save_stage 5_stitch verilog
