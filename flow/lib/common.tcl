# LEVEL AND PATHS
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
set level_dir $flow_root/flow/$level

# The make flow names its build folder. Without it the checkout's own is used.
set build_root $flow_root/build
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build_root $::env(FLOW_BUILD)
}
set build_dir $build_root/$level
set report_dir $build_dir/reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

# Every step runs on the same thread count, so that runs repeat exactly
set_thread_count $::env(FLOW_THREADS)

# TOOL HOOKS
# A hook file defines procs named hook_POINT; the flow calls them where present.
proc run_hook {point} {
  if {[info procs hook_$point] ne ""} {
    hook_$point
  }
}

# Extra options that the tool's hooks give a repair step, or none
proc repair_options {step} {
  if {[info procs hook_options_$step] ne ""} {
    return [hook_options_$step]
  }
  return {}
}

if {[info exists ::env(FLOW_HOOKS)]} {
  foreach hook_file $::env(FLOW_HOOKS) {
    if {[file exists $hook_file]} {
      source $hook_file
    }
  }
}

# LEVEL SETTINGS
source $level_dir/setup.tcl

# Constraints of an experiment in place of the level's own
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  set flow(sdc) $::env(FLOW_SDC)
}

# KIT AND DESIGN
proc read_kit {} {
  global platform flow
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $flow(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $flow(macro_lefs) {
    read_lef $lef
  }
  if {[llength $flow(corners)] == 1} {
    foreach lib [corner_libs $flow(corners)] {
      read_liberty $lib
    }
    return
  }

  # A level whose constraints differ by corner times each corner in a mode
  # and scene of its own, named after the corner
  if {[corner_modes]} {
    foreach corner $flow(corners) {
      foreach lib [corner_libs $corner] {
        read_liberty $lib
      }
    }
    foreach corner $flow(corners) {
      set_mode $corner
      define_scene $corner -mode $corner -liberty [corner_libs $corner]
    }
    foreach corner [shift_corners] {
      set_mode ${corner}_shift
      define_scene ${corner}_shift -mode ${corner}_shift -liberty [corner_libs $corner]
    }
    return
  }
  define_corners {*}$flow(corners)
  foreach corner $flow(corners) {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc corner_libs {corner} {
  global platform flow
  set libs {}
  foreach vt $flow(vt) {
    foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   AO_%sVT_%s_nldm_211120.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return [concat $libs [dict get $flow(macro_libs) $corner]]
}

proc load_netlist {netlist} {
  global flow
  read_kit
  read_verilog $netlist
  link_design $flow(top)
}

proc load_stage {stage} {
  global build_dir
  read_kit
  read_db $build_dir/$stage.odb
}

# Corners at which a stage also times scan shift, in a mode of its own. Stages
# that repair hold set flow(shift_hold), so that shift paths, which sign-off
# times at FF, get the same margin as functional ones.
proc shift_corners {} {
  global flow
  if {![corner_modes] || ![info exists flow(shift_hold)] || !$flow(shift_hold)} {
    return {}
  }
  return [lsearch -all -inline $flow(corners) FF]
}

proc corner_modes {} {
  global flow
  return [expr {[llength $flow(corners)] > 1 && [info exists flow(corner_modes)] && $flow(corner_modes)
                && ![info exists ::env(TIMING_VIEW)]}]
}

# The level's budgets.tcl reads the corner of the mode from $corner. A report
# in sign-off's reading leaves them out.
set flow(lane_budgets) 1

proc read_constraints {} {
  global platform flow level_dir flow_root
  set modes [corner_modes]
  foreach corner $flow(corners) {
    if {$modes} {
      set_mode $corner
    }
    read_sdc $flow(sdc)
    if {[file exists $level_dir/budgets.tcl] && ![info exists ::env(TIMING_VIEW)] && $flow(lane_budgets)} {
      source $level_dir/budgets.tcl
    }
    if {$modes && [info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
    if {!$modes} {
      break
    }
  }
  foreach corner [shift_corners] {
    set_mode ${corner}_shift
    read_sdc $flow(shift_sdc)
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
  }
  set_estimate_rc
  set_dont_use $flow(dont_use)
  run_hook after_constraints
}

# The kit's RC settings as a list of {kind name resistance capacitance}, kind
# being layer, via, signal or clock, in the timer's units (kilohm and pF per um)
proc kit_rc_settings {} {
  global platform
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set settings {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set kind [lindex $words 1]
    set name ""
    if {$kind in {-layer -via}} {
      set name [lindex $words 2]
    }
    set values [dict create -resistance 0 -capacitance 0]
    foreach option {-resistance -capacitance} {
      set at [lsearch -exact $words $option]
      if {$at >= 0} {
        dict set values $option [lindex $words $at+1]
      }
    }
    lappend settings [list [string range $kind 1 end] $name [dict get $values -resistance] [dict get $values -capacitance]]
  }
  return $settings
}

# ESTIMATED WIRES
# The kit's values, each scaled by the ratio of the extractor's parasitics to
# that estimate's, measured net by net on the routed layouts (the level's
# flow(estimate_scale)). Layer values serve the global-route estimate, wire
# values the placement estimate.
proc set_estimate_rc {} {
  global flow
  foreach setting [kit_rc_settings] {
    lassign $setting kind name resistance capacitance
    switch $kind {
      layer {
        lassign [dict get $flow(estimate_scale) route] r_scale c_scale
        set_layer_rc -layer $name -resistance [expr {$resistance * $r_scale}] \
          -capacitance [expr {max($capacitance * $c_scale, 1e-10)}]
      }
      via {
        set_layer_rc -via $name -resistance $resistance
      }
      signal -
      clock {
        lassign [dict get $flow(estimate_scale) $kind] r_scale c_scale
        set_wire_rc -$kind -resistance [expr {$resistance * $r_scale}] -capacitance [expr {$capacitance * $c_scale}]
      }
    }
  }
}

proc save_stage {stage args} {
  global build_dir
  write_db $build_dir/$stage.odb
  if {"def" in $args} {
    write_def $build_dir/$stage.def
  }
  if {"verilog" in $args} {
    write_verilog $build_dir/$stage.v
  }
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {round($value * [dbu])}]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [sorted_insts $found]
}

proc insts_of_path {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [sorted_insts $found]
}

proc sorted_insts {pairs} {
  set insts {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc port_location {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# REPORTS
proc report_stage {stage} {
  global report_dir
  set file $report_dir/$stage.rpt
  with_output_to_variable text {
    report_design_area
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
  }
  set channel [open $file w]
  puts $channel [report_vt_share]
  puts $channel [report_path_summary 20]
  puts $channel $text
  close $channel
  puts "wrote $file"
}

# The worst setup ends, a line each: slack, logic levels, cell and wire delay
# in ps, wire length in um along the path, start and end.
proc report_path_summary {count} {
  set lines [list [format "%8s %6s %6s %6s %7s  %s" slack levels cells wires wire_um "start -> end"]]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set levels 0
    set cell_delay 0
    set wire_delay 0
    set length 0
    set last_arrival ""
    set last_xy ""
    foreach point [$path_end points] {
      set pin [$point pin]
      set arrival [$point arrival]
      set xy [pin_xy $pin]
      if {$last_arrival ne ""} {
        set step [expr {($arrival - $last_arrival) * 1e12}]
        if {[sta::Pin_is_driver $pin]} {
          incr levels
          set cell_delay [expr {$cell_delay + $step}]
        } else {
          set wire_delay [expr {$wire_delay + $step}]
          if {$xy ne "" && $last_xy ne ""} {
            set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
          }
        }
      }
      set last_arrival $arrival
      set last_xy $xy
    }
    lappend lines [format "%8.1f %6d %6.0f %6.0f %7.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] \
      $levels $cell_delay $wire_delay $length \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  return [join $lines \n]
}

proc pin_xy {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[lindex $db_pin 0] ne "NULL" && [lindex $db_pin 0] ne ""} {
    lassign [[lindex $db_pin 0] getAvgXY] ok x y
    if {$ok} {
      return [list [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]]
    }
  }
  return ""
}

# Share of each threshold flavour among the standard cells
proc report_vt_share {} {
  set counts [dict create]
  set total 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set lines {}
  foreach flavour {L R SL} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    lappend lines [format "vt %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return [join $lines \n]
}

proc design_area_um2 {{kind std}} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set block_class [expr {[$master isBlock] ? "macro" : "std"}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set block_class tap
    }
    if {$block_class eq $kind} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / [dbu] / [dbu]}]
}
