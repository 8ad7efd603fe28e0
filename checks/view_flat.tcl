set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# PORT GROUPS
# Pins of one copy by row of the lane budget table, the clock pins left out.
# Returns a dict of row name to {direction pins}.
proc copy_groups {lane clock_ports} {
  set groups [dict create]
  foreach pin [lane_ports $lane $clock_ports] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    set name [budget_group [regsub {\[\d+\]$} $port {}]]
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    if {![dict exists $groups $name]} {
      dict set groups $name [list $direction {}]
    }
    lassign [dict get $groups $name] known pins
    if {$known ne $direction} {
      set known mixed
    }
    dict set groups $name [list $known [concat $pins [list $pin]]]
  }
  return $groups
}

# Worst slack of the paths through any of the pins, with its start and end.
# An input pin of the view ends its paths, and -through still matches it.
proc worst_through {pins side} {
  set worst {"" "" ""}
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [finite [get_property $path_end slack]]
    if {$slack ne "" && ([lindex $worst 0] eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# One line a copy and row: lane, row, direction, slack, start, end
proc write_groups {path run side lane_source} {
  global lanes
  set clock_ports [dict get [lane_budgets $::env(FLAT_LANE_SDC)] clock_ports]
  set lines [list "# $run run, [expr {$side eq "max" ? "setup" : "hold"}], $::env(FLAT_CORNER) corner" \
    "# lane: $lane_source" "# lane row dir slack start end"]
  foreach lane $lanes {
    if {[get_cells -quiet $lane] eq ""} {
      stop "the top netlist has no lane $lane"
    }
    dict for {name group} [copy_groups $lane $clock_ports] {
      lassign $group direction pins
      lassign [worst_through $pins $side] slack start end
      lappend lines [format "%-8s %-26s %-5s %10s %s %s" $lane $name $direction \
        [expr {$slack eq "" ? "-" : [format %.3f $slack]}] [value_or_dash $start] [value_or_dash $end]]
    }
  }
  write_file $path "[join $lines \n]\n"
}

# Parasitics and constraints that the timer did not take stop the run
proc check_annotation {} {
  global out_dir
  lassign [unannotated_drivers] missing partial text
  write_file $out_dir/parasitics.rpt $text
  if {[llength $missing] || $partial} {
    stop "[llength $missing] driven nets without parasitics and $partial partly annotated ($out_dir/parasitics.rpt)"
  }
}

proc check_sdc {said} {
  global out_dir
  write_file $out_dir/sdc.log $said
  foreach line [split $said \n] {
    if {[regexp {not found} $line]} {
      stop "sdc: [string trim $line]"
    }
  }
}

# REFERENCE REGISTERS
# The top's SDC takes each clock's reference register for the port budgets
# from sign-off's port procedures, as the register nearest the mean clock
# arrival. The view run counts the top's registers and the lanes' clock pins,
# the flat run every register of both levels, so left alone the two runs
# would time the top's ports against registers that are clocked apart. The
# view run writes the register that it was given, and the flat run is given
# the same one.
proc follow_references {task} {
  set ::references [dict create]
  set ::references_task $task
  if {$task eq "take"} {
    foreach line [split [read_file [need_file $::env(VIEW_FLAT_REFERENCES) "reference registers of the view run"]] \n] {
      if {$line ne ""} {
        dict set ::references [lindex $line 0] [lrange $line 1 end]
      }
    }
  }
  trace add execution source leave references_defined
}

# Once sign-off's procedures are read, the view run records what they return
# and the flat run replaces their choice by the view run's
proc references_defined {command code result operation} {
  if {$code != 0 || [info procs ::at_mean_arrival] eq ""
      || ![string match */signoff/sdc.tcl [lindex $command end]]} {
    return
  }
  if {$::references_task eq "write"} {
    trace add execution ::at_mean_arrival leave reference_given
    return
  }
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::references $clock]} {
      error "the view run gave no reference register for $clock"
    }
    set words {}
    foreach {option value} [dict get $::references $clock] {
      lappend words $option [expr {$option eq "-reference_pin" ? [get_pins $value] : $value}]
    }
    dict set ::references_taken $clock 1
    return $words
  }
}

proc reference_given {command code result operation} {
  if {$code != 0} {
    return
  }
  set words {}
  foreach {option value} $result {
    lappend words $option [expr {$option eq "-reference_pin" ? [get_full_name $value] : $value}]
  }
  dict set ::references [lindex $command 1] $words
}

# Every clock of the view run's record must have been asked for, with a
# reference register, in both runs
proc check_references {path} {
  global references
  if {![dict size $references]} {
    stop "the top's SDC took no reference register from sign-off's port procedures"
  }
  set lines {}
  dict for {clock words} $references {
    if {![dict exists $words -reference_pin]} {
      stop "no reference register for $clock"
    }
    if {$::references_task eq "take" && ![dict exists $::references_taken $clock]} {
      stop "the top's SDC did not ask for the reference register of $clock"
    }
    lappend lines "$clock $words"
  }
  write_file $path "[join $lines \n]\n"
}

proc side_of {corner} {
  return [expr {$corner eq $::env(VIEW_FLAT_HOLD_CORNER) ? "min" : "max"}]
}

# VIEW RUN
# The top as sign-off times it: its routed netlist and SPEF, the lane as a
# Liberty cell, the SPEF read before the SDC so that the port budgets find
# their reference register on extracted wires
proc time_view {} {
  global out_dir
  set started [clock seconds]
  set corner $::env(FLAT_CORNER)
  foreach lib $::env(VIEW_FLAT_LIBS) {
    read_liberty [need_file $lib "library"]
  }
  read_verilog [need_file $::env(FLAT_TOP_NETLIST) "top netlist"]
  link_design pse_top
  read_spef [need_file $::env(FLAT_TOP_SPEF) "top parasitics"]
  check_annotation

  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  follow_references write
  capture said {read_sdc [need_file $::env(FLAT_TOP_SDC) "top SDC"]}
  check_sdc $said
  check_references $out_dir/references.txt
  set_propagated_clock [all_clocks]

  set view [lsearch -inline -glob $::env(VIEW_FLAT_LIBS) */pse_lane_*.lib]
  write_groups $out_dir/groups.rpt view [side_of $corner] "view $view"
  puts "view run, $corner corner, [expr {[clock seconds] - $started}] s"
}

# FLAT RUN
proc time_flat_groups {} {
  global out_dir
  set started [clock seconds]
  set corner $::env(FLAT_CORNER)
  load_flat $corner
  check_annotation
  set ::references_taken [dict create]
  follow_references take
  lassign [read_flat_constraints $::env(FLAT_TOP_SDC) $::env(FLAT_LANE_SDC)] unmatched said
  check_sdc $said
  check_references $out_dir/references.txt

  write_groups $out_dir/groups.rpt flat [side_of $corner] "SPEF $::env(FLAT_LANE_SPEF)"
  puts "flat run, $corner corner, [expr {[clock seconds] - $started}] s"
}

# COMPARISON
# {lane row} -> {direction slack start end} of one run's report
proc read_groups {path} {
  set rows [dict create source unknown]
  foreach line [split [read_file [need_file $path "group report"]] \n] {
    if {[regexp {^# lane: (.*)} $line -> source]} {
      dict set rows source $source
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line lane name direction slack start end
    dict set rows [list $lane $name] [list $direction [expr {$slack eq "-" ? "" : $slack}] $start $end]
  }
  return $rows
}

proc compare_runs {} {
  global budget_groups lanes
  set limit $::env(VIEW_FLAT_LIMIT)
  set lines {}
  set problems {}
  set largest ""
  foreach corner $::env(VIEW_FLAT_CORNERS) {
    set side [expr {[side_of $corner] eq "max" ? "setup" : "hold"}]
    set view [read_groups $::env(VIEW_FLAT_VIEW_RUNS)/view_$corner/groups.rpt]
    set flat [read_groups $::env(VIEW_FLAT_FLAT_RUNS)/flat_$corner/groups.rpt]
    set sources [list [dict get $view source] [dict get $flat source]]
    dict unset view source
    dict unset flat source
    set names [dict keys $budget_groups]
    foreach key [concat [dict keys $view] [dict keys $flat]] {
      if {[lindex $key 1] ni $names} {
        lappend names [lindex $key 1]
      }
    }
    lappend lines "$side slack at the lane port groups, func mode, $corner corner (ps)" \
      "lane in the view run: [lindex $sources 0]" "lane in the flat run: [lindex $sources 1]" \
      [format "%-8s %-26s %-4s %9s %9s %8s" copy group dir view flat diff]
    foreach lane $lanes {
      foreach name $names {
        set key [list $lane $name]
        if {![dict exists $view $key] && ![dict exists $flat $key]} {
          continue
        }
        set direction -
        set slacks {}
        set paths {}
        foreach run {view flat} {
          set rows [set $run]
          if {![dict exists $rows $key]} {
            lappend slacks ""
            lappend problems "$corner $lane $name: no such group in the $run run"
            continue
          }
          lassign [dict get $rows $key] direction slack start end
          if {$slack eq ""} {
            lappend problems "$corner $lane $name: no constrained path in the $run run"
          }
          lappend slacks $slack
          lappend paths "$run $start -> $end"
        }
        lassign $slacks view_slack flat_slack
        set difference ""
        if {$view_slack ne "" && $flat_slack ne ""} {
          set difference [expr {$flat_slack - $view_slack}]
          if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference "$corner $lane $name"]
          }
          if {abs($difference) > $limit} {
            lappend problems [format "%s %s %s: view %.2f ps, flat %.2f ps, %+.2f ps apart (%s)" \
              $corner $lane $name $view_slack $flat_slack $difference [join $paths "; "]]
          }
        }
        lappend lines [format "%-8s %-26s %-4s %9s %9s %8s" $lane $name $direction \
          [ps $view_slack] [ps $flat_slack] [expr {$difference eq "" ? "-" : [format %+.1f $difference]}]]
      }
    }
    lappend lines ""
  }
  if {$largest ne ""} {
    lappend lines [format "largest difference %+.2f ps (%s), limit %s ps" {*}$largest $limit]
  }
  foreach problem $problems {
    lappend lines "FAIL $problem"
  }
  if {![llength $problems]} {
    lappend lines "PASS every lane port group agrees within $limit ps in every copy"
  }
  write_file $::env(VIEW_FLAT_REPORT) "[join $lines \n]\n"
  puts [join $lines \n]
  exit [expr {[llength $problems] ? 1 : 0}]
}

# TASKS
if {[catch {
  switch $::env(VIEW_FLAT_TASK) {
    view { time_view }
    flat { time_flat_groups }
    compare { compare_runs }
    default { stop "unknown task $::env(VIEW_FLAT_TASK)" }
  }
} message]} {
  stop "$message"
}
