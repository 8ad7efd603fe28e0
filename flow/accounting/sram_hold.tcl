source [file join [file dirname [info script]] .. lib common.tcl]

set reading $::env(ACCOUNTING_READING)   ;# groute or final
set flow(corners) {FF}

# READING
# At global route as the repair of that stage reads it: the clock-stage
# database, routed globally, on the estimate. After routing: the final
# database on its extraction.
if {$reading eq "groute"} {
  load_stage 7_clock
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
  set_global_routing_layer_adjustment $flow(signal_layers) $flow(route_adjustment)
  run_hook before_global_route
  global_route
  estimate_parasitics -global_routing
} elseif {$reading eq "final"} {
  load_stage final
  read_spef $build_dir/spef/final.spef
} else {
  error "unknown reading $reading"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# SRAM INPUT ENDS
set ends {}
foreach sram [get_cells -hier -filter "ref_name =~ fakeram_*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    lappend ends $pin
  }
}
if {[llength $ends] == 0} {
  error "no SRAM input pins found"
}

set channel [open $::env(ACCOUNTING_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -to $ends -group_path_count [expr {2 * [llength $ends]}] -endpoint_path_count 1] {
  puts $channel [format "%s\t%.2f\t%.2f\t%s" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] \
    [expr {[$path clk_skew] * 1e12}] [get_full_name [[$path startpoint] pin]]]
  incr count
}
close $channel
puts "sram hold $reading: [llength $ends] ends, $count timed"
