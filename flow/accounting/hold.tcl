source [file join [file dirname [info script]] .. lib common.tcl]

set mode $::env(ACCOUNTING_MODE)
set corner $::env(ACCOUNTING_CORNER)
set reading $::env(ACCOUNTING_READING)   ;# flow or signoff
set out $::env(ACCOUNTING_RUN)
file mkdir $out
set flow(corners) [list $corner]

# Sign-off times the clock gates without the condition on their clock arc
if {$reading eq "signoff"} {
  rename corner_libs kit_corner_libs
  proc corner_libs {corner} {
    set libs {}
    foreach lib [kit_corner_libs $corner] {
      if {[string match asap7sc7p5t_SEQ_* [file tail $lib]]} {
        set lib $::env(ACCOUNTING_LIB_DIR)/[file tail $lib]
      }
      lappend libs $lib
    }
    return $libs
  }
}

load_stage final
set ::clock_tree_built 1

# PARASITICS AND CONSTRAINTS
# Estimated from the placement, before and after the hold buffers go, so that
# both timings share one kind of wire. The estimate comes before the
# constraints, because the port budgets count from the register nearest the
# mean clock arrival.
set_estimate_rc
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
estimate_parasitics -placement

if {$reading eq "flow"} {
  read_constraints
} else {
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner] {
    set ::$name $value
    set ::env($name) $value
  }
  read_sdc $flow_root/constraints/$level/$mode.sdc
  run_hook after_constraints
}
set_propagated_clock [all_clocks]

# The pin that launches a path: the start's output, where the start is a
# clock pin, since a lane's view starts every path at its clock pin
proc launch_pin {path_end} {
  set points [$path_end points]
  if {[llength $points] < 2} {
    return [get_full_name [get_property $path_end startpoint]]
  }
  return [get_full_name [[lindex $points 1] pin]]
}

# Hold ends under the margin, one line each: end, slack in ps, start, launch
set margin $flow(hold_margin)
proc hold_ends {file} {
  global margin
  set lines [list "endpoint\tslack_ps\tstartpoint\tlaunch"]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [join [list [get_full_name [get_property $path_end endpoint]] \
      [format %.3f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      [launch_pin $path_end]] \t]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return [expr {[llength $lines] - 1}]
}

proc count_below {file limit} {
  set count 0
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[lindex [split $line \t] 1] < $limit} {
      incr count
    }
  }
  close $channel
  return $count
}

set buffers [insts_of_path hold*]
set names {}
foreach inst $buffers {
  lappend names [$inst getName]
}
hold_ends $out/with_buffers.tsv

# WORST PATH THROUGH EACH BUFFER
if {[info exists ::env(ACCOUNTING_THROUGH)] && $::env(ACCOUNTING_THROUGH)} {
  set lines [list "buffer\tslack_ps\tstartpoint\tendpoint\tlaunch"]
  foreach name $names {
    set pin [get_pins -quiet $name/A]
    # One path a group, of which the worst counts
    set path_end ""
    foreach candidate [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {$path_end eq "" || [get_property $candidate slack] < [get_property $path_end slack]} {
        set path_end $candidate
      }
    }
    if {$path_end eq ""} {
      lappend lines [join [list $name NA "" "" ""] \t]
      continue
    }
    lappend lines [join [list $name [format %.3f [get_property $path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [launch_pin $path_end]] \t]
  }
  set channel [open $out/through.tsv w]
  puts $channel [join $lines \n]
  close $channel
}

# WITHOUT THE HOLD BUFFERS
# An empty list would remove every buffer, the clock tree's too
if {[llength $names] == 0} {
  error "no hold buffers in $level"
}
remove_buffers [get_cells $names]
set left [llength [insts_of_path hold*]]
estimate_parasitics -placement
hold_ends $out/without_buffers.tsv

set channel [open $out/summary.tsv w]
puts $channel [join [list level reading mode corner buffers left with_missed with_under_margin without_missed without_under_margin] \t]
puts $channel [join [list $level $reading $mode $corner [llength $names] $left \
  [count_below $out/with_buffers.tsv 0] [count_below $out/with_buffers.tsv $margin] \
  [count_below $out/without_buffers.tsv 0] [count_below $out/without_buffers.tsv $margin]] \t]
close $channel
puts "$level $reading $mode $corner: [llength $names] hold buffers, [expr {[llength $names] - $left}] removed,\
 [count_below $out/without_buffers.tsv 0] ends miss hold without them ([count_below $out/with_buffers.tsv 0] with)"
