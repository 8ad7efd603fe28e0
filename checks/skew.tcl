set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc spread_line {label times} {
  if {![llength $times]} {
    return [format "%-10s %9d %8s %8s %8s %8s" $label 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $low [mean $times] $high \
    [expr {$high - $low}]]
}

proc measure_skew {} {
  global lanes out_dir
  set started [clock seconds]
  set corner $::env(FLAT_CORNER)
  set limit $::env(FLAT_SKEW_LIMIT)
  set problems {}

  load_flat $corner
  lassign [unannotated_drivers] missing partial text
  write_file $out_dir/parasitics.rpt $text
  if {[llength $missing] || $partial} {
    lappend problems "parasitics: [llength $missing] driven nets without parasitics and $partial partly annotated (parasitics.rpt)"
  }

  # Clocks of the functional mode as sign-off holds it. The port budgets play
  # no part here, so the SDC is read as before the tree, which spares the
  # search for their reference registers.
  set ::SIGNOFF_MODE 1
  capture said {read_sdc [need_file $::env(FLAT_TOP_SDC) "top SDC"]}
  write_file $out_dir/sdc.log $said
  foreach line [split $said \n] {
    if {[regexp {not found} $line]} {
      lappend problems "sdc: [string trim $line]"
    }
  }
  set_propagated_clock [all_clocks]
  open_held_gates

  # ARRIVALS
  # Midway between early and late, which takes the derates out
  set flops {}
  set srams {}
  set times(top) {}
  foreach lane $lanes {
    set times($lane) {}
  }
  set unclocked {}
  foreach arrival [register_clock_arrivals] {
    lassign $arrival name kind early late
    if {$early eq "" || $late eq ""} {
      lappend unclocked $name
      continue
    }
    set time [expr {($early + $late) / 2.0}]
    if {$kind eq "sram"} {
      lappend srams [list $name $time]
    } else {
      lappend flops [list $name $time]
      lappend times([lane_of $name]) $time
    }
  }
  if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]"
  }
  if {![llength $flops]} {
    lappend problems "no register has a clock arrival"
  }

  # REPORT
  set all [lmap flop $flops {lindex $flop 1}]
  set lines [list "clock arrival at the registers, $::env(FLAT_SOURCE)" \
    "layout: [layout_note], checkout [checkout]" \
    "$corner corner, func mode, midway between early and late (ps)" "" \
    [format "%-10s %9s %8s %8s %8s %8s" group registers min mean max spread] \
    [spread_line top $times(top)]]
  foreach lane $lanes {
    lappend lines [spread_line $lane $times($lane)]
  }
  lappend lines [spread_line "all flops" $all]
  set spread [expr {[llength $all] ? [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] : 0}]
  set flop_mean [expr {[llength $all] ? [mean $all] : 0}]
  if {$spread > $limit} {
    lappend problems [format "skew %.1f ps over the limit of %s ps" $spread $limit]
  }

  set ranked [lsort -real -index 1 $flops]
  lappend lines "" "earliest flops"
  foreach flop [lrange $ranked 0 4] {
    lappend lines [format "%8.1f  %s" [lindex $flop 1] [lindex $flop 0]]
  }
  lappend lines "latest flops"
  foreach flop [lrange $ranked end-4 end] {
    lappend lines [format "%8.1f  %s" [lindex $flop 1] [lindex $flop 0]]
  }

  lappend lines "" "SRAM clock pins (arrival, and its offset from the flops' mean)"
  foreach sram [lsort -index 0 -dictionary $srams] {
    lassign $sram name time
    lappend lines [format "%8.1f %8.1f  %s" $time [expr {$time - $flop_mean}] $name]
  }

  lappend lines "" "run time [expr {[clock seconds] - $started}] s"
  foreach problem $problems {
    lappend lines "FAIL $problem"
  }
  if {![llength $problems]} {
    lappend lines [format "PASS skew %.1f ps within %s ps, %s corner" $spread $limit $corner]
  }
  write_file $out_dir/skew.rpt "[join $lines \n]\n"
  puts [join $lines \n]
  exit [expr {[llength $problems] ? 1 : 0}]
}

if {[catch {measure_skew} message]} {
  stop $message
}
