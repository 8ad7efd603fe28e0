source [file join [file dirname [info script]] .. lib common.tcl]

# SETTINGS
set stage $::env(CORRELATION_STAGE)
set corner $::env(CORRELATION_CORNER)
set parasitics $::env(CORRELATION_PARASITICS)  ;# placement, global_routing or a SPEF
set out $::env(CORRELATION_RUN)
file mkdir $out

# STAGE DATABASE
set flow(corners) [list $corner]
load_stage $stage

# PARASITICS
# The flow's own estimate of wires at each stage (set_estimate_rc), and the
# estimates are the same at every corner, so the slow run writes them. They
# come before the constraints, because the port budgets count from the
# register nearest the mean clock arrival, which the wires decide.
set_estimate_rc
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
if {$parasitics in {placement global_routing}} {
  if {$corner eq "SS"} {
    estimate_parasitics -$parasitics -spef_file $out/estimate.spef
  } else {
    estimate_parasitics -$parasitics
  }
} else {
  read_spef $parasitics
}

# CONSTRAINTS
# Sign-off's reading of the functional mode at every stage, so that only the
# wires and the netlist of the stage differ. Clocks are ideal before the tree.
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set tree_built [expr {$stage ni {6_repair}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $flow_root/constraints/$level/func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
run_hook after_constraints

proc ps {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e30} {
    return NA
  }
  return [format %.3f $value]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# WORST SLACK
write_lines $out/worst.tsv [list \
  "setup\t[ps [worst_slack -max]]" \
  "hold\t[ps [worst_slack -min]]"]

# SIGN-OFF'S ENDPOINTS
set side [expr {$corner eq "FF" ? "min" : "max"}]
set lines {}
set source [open $::env(CORRELATION_ENDPOINTS)]
while {[gets $source line] >= 0} {
  lassign [split $line \t] endpoint kind
  if {$kind eq "port"} {
    set object [get_ports -quiet $endpoint]
  } else {
    set object [get_pins -quiet $endpoint]
  }
  set slack ""
  if {[llength $object]} {
    foreach path_end [find_timing_paths -to $object -path_delay $side -group_path_count 1 \
                        -endpoint_path_count 1] {
      set value [get_property $path_end slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  lappend lines [join [list $endpoint [ps $slack]] \t]
}
close $source
write_lines $out/endpoints.tsv $lines
puts "$level $stage $corner worst setup [ps [worst_slack -max]] hold [ps [worst_slack -min]]"
