# SETTINGS
set top $::env(HANDOFF_TOP)
set report $::env(HANDOFF_REPORT)
set port_limit $::env(HANDOFF_PORT_LIMIT)

# ROUTED NETLIST AND PARASITICS
# Fill and tap cells have no timing view and are left as black boxes.
suppress_msg 198
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# WORST SLACK
proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set lines {}
lappend lines "netlist     $::env(HANDOFF_NETLIST)"
lappend lines "parasitics  $::env(HANDOFF_SPEF)"
lappend lines "constraints $::env(HANDOFF_SDC)"
lappend lines "setup [ps [worst_slack -max]]"
lappend lines "hold [ps [worst_slack -min]]"

# PORTS
# The worst setup and hold path through each port, beside the same port's
# slack under the committed constraints as sign-off reads them
proc port_slack {direction port side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set reference {}
set source [open $::env(HANDOFF_REFERENCE)]
while {[gets $source line] >= 0} {
  lassign [split $line \t] direction port side slack
  dict set reference $port $side $slack
}
close $source

set largest 0.0
set largest_port "-"
lappend lines [format "%-24s %10s %10s %16s %16s" port setup hold committed_setup committed_hold]
foreach port [lsort -dictionary [dict keys $reference]] {
  set direction [get_property [get_ports $port] direction]
  set row [list $port]
  foreach side {max min} {
    lappend row [ps [port_slack $direction $port $side]]
  }
  foreach side {max min} {
    lappend row [ps [expr {[dict exists $reference $port $side] ? [dict get $reference $port $side] : ""}]]
  }
  foreach here [lrange $row 1 2] there [lrange $row 3 4] {
    if {$here ne "-" && $there ne "-" && abs($here - $there) > $largest} {
      set largest [expr {abs($here - $there)}]
      set largest_port $port
    }
  }
  lappend lines [format "%-24s %10s %10s %16s %16s" {*}$row]
}
set lines [linsert $lines 5 "largest port difference [ps $largest] ($largest_port)"]

with_output_to_variable annotation { report_parasitic_annotation }
lappend lines [string trim $annotation]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 3 5] \n]

# A port that moved means that the constraints no longer time the layout as
# sign-off does
if {$largest > $port_limit} {
  puts "FAIL $largest_port differs by [ps $largest] ps from the committed constraints, over $port_limit ps"
  exit 1
}
