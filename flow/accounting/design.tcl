source [file join [file dirname [info script]] .. lib common.tcl]

set corner $::env(ACCOUNTING_CORNER)
set out $::env(ACCOUNTING_RUN)
file mkdir $out
set flow(corners) [list $corner]

load_stage final
set ::clock_tree_built 1
set_estimate_rc
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

# NET ENDS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getInst] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] "" $bterm]
    }
  }
  return [list "" "" ""]
}

# Design repair names its buffers load_slew, and max_length where it cuts a long wire
proc is_repair_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^(load_slew|max_length)\d+$} [$inst getName]]}]
}

proc repair_buffers {} {
  return [concat [insts_of_path load_slew*] [insts_of_path max_length*]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The loads that a net reaches through design-repair buffers, as
# {name object} pairs
proc loads_through {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_through $next]
      }
    } else {
      lappend loads [list [$inst getName]/[[$iterm getMTerm] getName] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list [$bterm getName] $bterm]
    }
  }
  return $loads
}

# Routed length of a net and of the nets behind its design-repair buffers
proc routed_um {net} {
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repair_buffer $inst] && [output_net $inst] ne "NULL"} {
      set length [expr {$length + [routed_um [output_net $inst]] * [dbu]}]
    }
  }
  return [expr {$length / double([dbu])}]
}

proc term_xy {term} {
  if {[string match *dbITerm* $term]} {
    lassign [$term getAvgXY] ok x y
    if {$ok} {
      return [list $x $y]
    }
    set box [[$term getInst] getBBox]
  } else {
    set box [[lindex [$term getBPins] 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACRO FOOTPRINTS
# Lanes at the top and SRAMs at both levels
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# NETS BEFORE REPAIR
# Each design-repair buffer belongs to the net of the first driver before it
# that is not one
array set roots {}
foreach inst [repair_buffers] {
  set net [input_net $inst]
  lassign [driver_of $net] root driver
  while {[is_repair_buffer $driver]} {
    set net [input_net $driver]
    lassign [driver_of $net] root driver
  }
  lappend roots($root) [$inst getName]
  set root_net($root) $net
}

set max_wire [expr {[rsz::find_max_wire_length] * 1e6}]
set channel [open $out/design_nets.tsv w]
puts $channel [join {driver buffers loads macro_loads macro_driver over_macros hpwl_um routed_um long_wire_um names} \t]
foreach root [lsort -dictionary [array names roots]] {
  set net $root_net($root)
  lassign [driver_of $net] - driver term
  set points [list [term_xy $term]]
  set macro_loads {}
  set loads [loads_through $net]
  foreach load $loads {
    lassign $load name object
    lappend points [term_xy $object]
    if {[regexp {^([^/]+)/} $name -> owner] && [lsearch -index 0 $macros $owner] >= 0} {
      lappend macro_loads $owner
    }
  }
  set macro_driver ""
  if {$driver ne "" && [lsearch -index 0 $macros [$driver getName]] >= 0} {
    set macro_driver [$driver getName]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] x0 y0 x1 y1
  set over {}
  foreach macro $macros {
    lassign $macro name mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      lappend over $name
    }
  }
  set hpwl [expr {(($x1 - $x0) + ($y1 - $y0)) / double([dbu])}]
  puts $channel [join [list $root [llength $roots($root)] [llength $loads] [join [lsort -unique $macro_loads] " "] $macro_driver \
    [join $over " "] [format %.1f $hpwl] [format %.1f [routed_um $net]] [format %.1f $max_wire] \
    [join $roots($root) " "]] \t]
}
close $channel

# LIMITS WITHOUT THE BUFFERS
proc limit_violators {file} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2
  }
  set lines [list "check\tpin\tnet\tlimit\tvalue"]
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
      set check $kind
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value]} {
      if {$check eq ""} {
        error "limit report line before its heading: $line"
      }
      set object [get_pins -quiet $pin]
      if {[llength $object] == 0} {
        set object [get_ports -quiet $pin]
      }
      set net [get_nets -quiet -of_objects $object]
      lappend lines [join [list $check $pin [expr {[llength $net] ? [get_full_name $net] : ""}] $limit $value] \t]
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed limit report line: $line"
    }
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return [expr {[llength $lines] - 1}]
}

set before [limit_violators $out/limits_with_buffers.tsv]
set names [lmap inst [repair_buffers] {$inst getName}]

# A level without design-repair buffers has nothing to take out; the second
# reading is then the first. An empty list would strip every buffer.
if {[llength $names] > 0} {
  remove_buffers [get_cells $names]
}
set left [llength [repair_buffers]]
estimate_parasitics -placement
set after [limit_violators $out/limits_without_buffers.tsv]

# The net that each driver has once its buffers are gone, with the worst
# slew in ps on it
set channel [open $out/design_roots.tsv w]
puts $channel "driver\tnet\tworst_slew_ps"
foreach root [lsort -dictionary [array names roots]] {
  set object [get_pins -quiet $root]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $root]
  }
  set net [get_nets -of_objects $object]
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $channel "$root\t[get_full_name $net]\t[format %.1f $worst]"
}
close $channel
puts "$level $corner: [llength $names] design-repair buffers on [array size roots] nets, [expr {[llength $names] - $left}] removed,\
 limit violations $before with them and $after without, long wire [format %.1f $max_wire] um"
