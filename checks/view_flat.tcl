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
  capture said {read_sdc [need_file $::env(FLAT_TOP_SDC) "top SDC"]}
  check_sdc $said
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
  lassign [read_flat_constraints $::env(FLAT_TOP_SDC) $::env(FLAT_LANE_SDC)] unmatched said
  check_sdc $said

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
