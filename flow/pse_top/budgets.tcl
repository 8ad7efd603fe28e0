# LANE PORT BUDGETS
# The top is timed against the lane's budgets as well as the routed lane's
# views, so that any lane which meets its own SDC fits all four copies. The
# views alone left the merge enables behind rec_valid 4.5 ps over budget.
# Each lane output gets an input delay and each input an output delay, from
# the copy's clk pin plus the mean clock tree path of the view of $corner.
# With several corners each has a mode of its own, so that the slow corner's
# hold repair does not pad paths for the fast corner's shorter tree path.
# The lane counts the hold uncertainty on its inputs itself, so the output
# delay of a lane input gives it back: the top then delivers each input no
# sooner than the lane's budget after its mean clock arrival, and a path
# across the boundary carries the uncertainty once, as in flat timing.

# Budgets from the lane SDC, read in a scratch interpreter
set scan [interp create]
$scan eval {
  set delays {}
  set uncertainty {setup 0 hold 0}
  proc source {args} { error "not read here" }
  proc get_ports {patterns} { return $patterns }
  proc at_mean_arrival {clock} { return {} }
  proc set_clock_uncertainty {args} {
    dict set ::uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
  }
  proc set_input_delay {args} { lappend ::delays [list in {*}[lrange $args end-2 end]] }
  proc set_output_delay {args} { lappend ::delays [list out {*}[lrange $args end-2 end]] }
  foreach name {create_clock set_timing_derate set_case_analysis set_driving_cell set_load
                get_clocks get_lib_cells all_inputs all_outputs} {
    proc $name {args} {}
  }
}
$scan eval [exec cat $flow_root/constraints/pse_lane/func.sdc]
set lane_delays [$scan eval {set delays}]
set lane_uncertainty [$scan eval {set uncertainty}]
interp delete $scan

# Mean clock tree path of the lane's view at a 20 ps clock transition
proc lane_clock_mean {lib} {
  set text [exec cat $lib]
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $type;" $text]
    set start [expr {[string first "values(\"" $text $start] + 8}]
    set values [string range $text $start [expr {[string first "\"" $text $start] - 1}]]
    set sum [expr {$sum + [lindex [split $values ,] 3]}]
  }
  return [expr {$sum / 2.0}]
}
set mean [lane_clock_mean [lindex [dict get $flow(macro_libs) $corner] end]]
set period [get_property [get_clocks clk] period]
set setup_uncertainty [dict get $lane_uncertainty setup]
set hold_uncertainty [dict get $lane_uncertainty hold]

foreach lane [get_cells -filter "ref_name == pse_lane" *] {
  set lane_name [get_full_name $lane]
  set reference [list -clock clk -reference_pin [get_pins $lane_name/clk]]
  foreach delay $lane_delays {
    lassign $delay direction side budget patterns
    set side [string trimleft $side -]
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $lane_name/$pattern]
    }
    if {$direction eq "out" && $side eq "max"} {
      set_input_delay {*}$reference -max [expr {$mean + $period - $setup_uncertainty - $budget}] $pins
    } elseif {$direction eq "out"} {
      set_input_delay {*}$reference -min [expr {$mean + $hold_uncertainty - $budget}] $pins
    } elseif {$side eq "max"} {
      set_output_delay {*}$reference -max [expr {$period - $setup_uncertainty - $mean - $budget}] $pins
    } else {
      set_output_delay {*}$reference -min [expr {$hold_uncertainty - $mean - $budget}] $pins
    }
  }
}
puts "lane budgets at $corner: clock mean [format %.1f $mean] ps"
