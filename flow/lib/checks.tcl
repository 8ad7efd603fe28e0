source [file join [file dirname [info script]] common.tcl]

load_stage 5_stitch

set faults {}

# SDC QUERIES
# Queries that come back empty while the constraints are read are faults,
# unless the SDC asks for -quiet.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command flow_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set result [flow_@COMMAND@ {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "@COMMAND@ $args"
    }
    return $result
  }]
}
read_constraints
foreach query $empty_queries {
  lappend faults "sdc: matches nothing: $query"
}

# CONSTRAINED ENDPOINTS
with_output_to_variable setup_text {check_setup -verbose}
foreach line [split [string trim $setup_text] \n] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: [string trim $line]"
  }
}

# MACROS
# Inside the core, on the manufacturing grid, fixed, in an allowed
# orientation, with a keep-out, and clear of each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set orient [$inst getOrient]
  if {$orient ni $flow(macro_orients)} {
    lappend faults "macro: $name stands in $orient"
  }
  if {[$inst getHalo] eq "NULL"} {
    lappend faults "macro: $name has no keep-out"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "macro: $name_a overlaps $name_b"
    }
  }
}

# SUPPLY PINS
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend faults "supply: $net_name grid: $message"
  }
}

set channel [open $report_dir/checks.rpt w]
puts $channel "faults [llength $faults]"
foreach fault $faults {
  puts $channel $fault
}
close $channel
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] faults, see $report_dir/checks.rpt"
}
