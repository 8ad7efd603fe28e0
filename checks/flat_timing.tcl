# SETTINGS
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}]/platforms/asap7
set flavours {LVT RVT SLVT}
set sram_libs {fakeram_256x64 fakeram_256x128}
set lanes [expr {[info exists ::env(FLAT_LANES)] ? $::env(FLAT_LANES) : {u_lane0 u_lane1 u_lane2 u_lane3}}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "."}]
file mkdir $out_dir

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    stop "$what is missing: $path"
  }
  return $path
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# A time from the timer, or "" where no path reaches
proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Report output of a script run in the caller's scope. Unlike
# with_output_to_variable, an error in the script is raised again.
proc capture {name script} {
  upvar 1 $name text
  sta::redirect_string_begin
  catch {uplevel 1 $script} result options
  set text [sta::redirect_string_end]
  return -options $options $result
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LIBRARIES
# Every flavour is read, so that a cell swapped to another threshold still links
proc kit_libs {corner} {
  global kit flavours sram_libs
  set libs {}
  foreach vt $flavours {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach sram $sram_libs {
    lappend libs $kit/lib/NLDM/$sram.lib
  }
  return $libs
}

# PLACED LEVEL
# Netlist and placed-wire parasitics of one level, from its DEF. The top reads
# the lane's abstract only to place its pins, and its slow view only to find
# the clock net into it.
proc write_placed_level {} {
  global kit out_dir
  set def [need_file $::env(FLAT_DEF) "placed DEF"]
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(FLAT_MACRO_LEFS) {
    read_lef [need_file $lef "macro abstract"]
  }
  foreach lib [concat [kit_libs SS] $::env(FLAT_MACRO_LIBS)] {
    read_liberty [need_file $lib "library"]
  }
  read_def $def
  read_sdc $::env(FLAT_SDC)

  # Wire values as the flow estimates them, clock nets on M5. Nets of an
  # ideal clock get no estimate, so the clocks are propagated first.
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  set spef [file join $out_dir placed.spef]
  estimate_parasitics -placement -spef_file $spef

  set physical {}
  foreach master [get_lib_cells -quiet {TAPCELL* FILLER* DECAP*}] {
    lappend physical [get_name $master]
  }
  set netlist [file join $out_dir placed.v]
  write_verilog -remove_cells [lsort -unique $physical] $netlist
  puts "wrote $netlist and $spef from $def"
}

# FLAT DESIGN
proc check_inputs {} {
  foreach {name what} {FLAT_TOP_NETLIST "top netlist" FLAT_LANE_NETLIST "lane netlist"
                       FLAT_TOP_SPEF "top parasitics" FLAT_LANE_SPEF "lane parasitics"
                       FLAT_TOP_SDC "top SDC" FLAT_LANE_SDC "lane SDC"} {
    need_file [expr {[info exists ::env($name)] ? $::env($name) : ""}] $what
  }
}

proc load_flat {corner} {
  global lanes
  check_inputs
  foreach lib [kit_libs $corner] {
    read_liberty [need_file $lib "library"]
  }
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design pse_top
  foreach lane $lanes {
    if {[get_cells -quiet $lane] eq ""} {
      stop "the top netlist has no lane $lane"
    }
  }

  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# Drivers without parasitics. A driver whose net reaches nothing else, such
# as an unused adder carry or an unread port, is left out.
proc unannotated_drivers {} {
  capture text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set partial 0
  regexp {Found (\d+) partially unannotated} $text -> partial
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      # An open output has no net, of which the query warns even when quiet
      capture ignored {set net [get_nets -quiet -of_objects [get_pins $name]]}
    }
    if {$net in {"" NULL}} {
      continue
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0} {
      lappend missing $name
    }
  }
  return [list $missing $partial $text]
}

# CONSTRAINTS
# The top's SDC of the mode as sign-off reads it, after the tree, and the
# lane's SRAM derates from the lane's SDC of the same mode. Returns every
# query that matched nothing.
proc read_flat_constraints {top_sdc lane_sdc} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE 1
  capture said {read_sdc [need_file $top_sdc "top SDC"]}

  foreach line [split [read_file [need_file $lane_sdc "lane SDC"]] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      capture more {uplevel #0 $line}
      append said $more
    }
  }
  set_propagated_clock [all_clocks]
  set ::flat_opened_gates [open_held_gates]

  set unmatched {}
  foreach line [split $said \n] {
    if {[regexp {not found} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  return [list $unmatched $said]
}

# A clock gate whose test enable the constraints hold at 1 passes no rising
# edge in the timer, which leaves every register behind it unclocked in
# shift. Its test enable is set to 0 for the timer instead, so that the clock
# passes through the same arcs as through an open gate. Returns the gates.
proc open_held_gates {} {
  set opened {}
  set gates [get_cells -quiet -hierarchical -filter is_clock_gate *]
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend opened $pin
    }
  }
  if {[llength $opened]} {
    capture ignored {set_case_analysis 0 $opened}
  }
  return $opened
}

# The lane SDC's port budgets, read in a scratch interpreter in which the SDC
# commands only record their arguments. Returns a dict: period, setup and
# hold uncertainty, clock ports, and the delays in SDC order.
proc lane_budgets {sdc} {
  set scan [interp create]
  $scan eval {
    set clock_ports {}
    set period ""
    set uncertainty {setup 0 hold 0}
    set delays {}
    proc source {args} { error "not read here" }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc all_inputs {args} { return [list inputs {}] }
    proc all_outputs {args} { return [list outputs {}] }
    proc create_clock {args} {
      set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
      set target [lindex $args end]
      if {[lindex $target 0] eq "ports"} {
        lappend ::clock_ports {*}[lindex $target 1]
      }
    }
    proc set_clock_uncertainty {args} {
      foreach side {setup hold} {
        set at [lsearch $args -$side]
        if {$at >= 0} {
          dict set ::uncertainty $side [lindex $args $at+1]
        }
      }
    }
    proc record {direction args} {
      foreach side {max min} {
        set at [lsearch $args -$side]
        if {$at >= 0} {
          lappend ::delays [list $direction $side [lindex $args $at+1] [lindex $args end]]
        }
      }
    }
    proc set_input_delay {args} { record in {*}$args }
    proc set_output_delay {args} { record out {*}$args }
    foreach name {set_timing_derate set_case_analysis set_driving_cell set_load get_clocks
                  get_lib_cells get_pins set_false_path set_max_delay set_min_delay} {
      proc $name {args} {}
    }
  }
  $scan eval [read_file [need_file $sdc "lane SDC"]]
  set budgets [dict create]
  foreach name {clock_ports period uncertainty delays} {
    dict set budgets $name [$scan eval [list set $name]]
  }
  interp delete $scan
  return $budgets
}

# The budget {max min} of one lane port, the last matching delay winning
proc port_budget {budgets port direction} {
  set found {max "" min ""}
  foreach delay [dict get $budgets delays] {
    lassign $delay kind side value target
    if {$kind ne $direction} {
      continue
    }
    lassign $target scope patterns
    switch $scope {
      inputs {
        set match [expr {$direction eq "in" && $port ni [dict get $budgets clock_ports]}]
      }
      outputs {
        set match [expr {$direction eq "out"}]
      }
      default {
        set match 0
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set match 1
          }
        }
      }
    }
    if {$match} {
      dict set found $side $value
    }
  }
  return $found
}

# Rows of the hand-off's budget table: the SDC's four groups, split where
# their margins part. A port group that none of them names gets a row of its own.
set budget_groups {
  fill_*                    {fill_*}
  cfg_*                     {cfg_*}
  rec_credit                {rec_credit}
  rst_n                     {rst_n}
  scan_en/test_mode/scan_in {scan_en test_mode scan_in}
  rec_valid                 {rec_valid}
  rec_data                  {rec_data}
  slot_*                    {slot_*}
  evt_*                     {evt_*}
  scan_out                  {scan_out}
}

proc budget_group {port_group} {
  global budget_groups
  foreach {name patterns} $budget_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port_group]} {
        return $name
      }
    }
  }
  return $port_group
}

proc value_or_dash {value} {
  return [expr {$value eq "" ? "-" : $value}]
}

# Budget of a row as one word, a range where its ports differ
proc budget_text {values} {
  if {![llength $values]} {
    return "-"
  }
  set values [lsort -real -unique $values]
  return [expr {[llength $values] == 1 ? [lindex $values 0] : "[lindex $values 0]..[lindex $values end]"}]
}

# Least margins of one lane's port groups gathered into the table's rows, as
# a dict of row name to {direction budget_max budget_min setup setup_port
# hold hold_port}
proc table_rows {rows} {
  set table [dict create]
  foreach port_group [dict keys $rows] {
    set row [dict get $rows $port_group]
    set name [budget_group $port_group]
    set budget_max [dict get $row budget max]
    set budget_min [dict get $row budget min]
    set setup_use [dict get $row setup_use]
    set hold_use [dict get $row hold_use]
    set setup [expr {$setup_use eq "" || $budget_max eq "" ? "" : $budget_max - $setup_use}]
    set hold [expr {$hold_use eq "" || $budget_min eq "" ? "" : $hold_use - $budget_min}]
    if {![dict exists $table $name]} {
      dict set table $name [dict create direction [dict get $row direction] budget_max {} \
        budget_min {} setup "" setup_port "" hold "" hold_port ""]
    }
    set entry [dict get $table $name]
    foreach {side value port} [list setup $setup [dict get $row setup_port] hold $hold [dict get $row hold_port]] {
      if {$value ne "" && ([dict get $entry $side] eq "" || $value < [dict get $entry $side])} {
        dict set entry $side $value
        dict set entry ${side}_port $port
      }
    }
    foreach key {budget_max budget_min} value [list $budget_max $budget_min] {
      if {$value ne "" && $value ni [dict get $entry $key]} {
        dict lappend entry $key $value
      }
    }
    dict set table $name $entry
  }
  return $table
}

# CLOCK ARRIVALS
# {pin kind early late} for every register clock pin, kind being flop or
# sram. Clock gates are left out, since they are no leaves of the tree.
proc register_clock_arrivals {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set kind [expr {[get_property $cell is_memory] ? "sram" : "flop"}]
    set early [finite [get_property $pin arrival_min_rise]]
    set late [finite [get_property $pin arrival_max_rise]]
    lappend found [list [get_full_name $pin] $kind $early $late]
  }
  return $found
}

proc lane_of {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# LANE BOUNDARY
proc lane_ports {lane clock_ports} {
  set ports {}
  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    if {[regsub {\[\d+\]$} $port {}] ni $clock_ports} {
      lappend ports $pin
    }
  }
  return $ports
}

# Lane port that a path crosses first, as lane/port, from the lane's own net
# name at the first point inside or the last point before leaving
proc crossing_port {points} {
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set lane [lane_of [get_full_name $pin]]
    if {$previous ne "" && $lane ne $previous} {
      set inside [expr {$lane eq "top" ? $last_pin : $pin}]
      set net [get_nets -quiet -of_objects $inside]
      set port [expr {$net eq "" ? "?" : [get_full_name $net]}]
      return [expr {$lane eq "top" ? "$port out" : "$port in"}]
    }
    set previous $lane
    set last_pin $pin
  }
  return "?"
}

proc path_line {path_end} {
  set points [get_property $path_end points]
  return [format "%9.1f  %-26s %s -> %s" [get_property $path_end slack] [crossing_port $points] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc sorted_ends {path_ends count} {
  set ranked {}
  foreach path_end $path_ends {
    lappend ranked [list [get_property $path_end slack] $path_end]
  }
  set ends {}
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend ends [lindex $pair 1]
  }
  return $ends
}

# Worst use of each lane port group against its budget. Inputs are timed at
# the lane's first cells and outputs at the lane's port drivers, both against
# the mean clock arrival at that lane's flops.
proc budget_rows {lane budgets period lane_mean} {
  lassign $lane_mean early late
  set setup_uncertainty [dict get $budgets uncertainty setup]
  set hold_uncertainty [dict get $budgets uncertainty hold]
  set rows [dict create]
  foreach pin [lane_ports $lane [dict get $budgets clock_ports]] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    set group [regsub {\[\d+\]$} $port {}]
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    set budget [port_budget $budgets $port $direction]
    set net [get_nets -quiet $lane/$port]
    set setup_use ""
    set hold_use ""

    # A port without a net inside the lane counts as timed, so that its
    # missing arrival fails the run
    set timed [expr {$net eq ""}]
    set leaves {}
    if {$net ne ""} {
      set leaves [get_pins -quiet -of_objects $net]
    }
    foreach leaf $leaves {
      set leaf_direction [get_property $leaf direction]
      if {$leaf_direction eq [expr {$direction eq "in" ? "input" : "output"}]
          && [sta::pin_sim_logic_value $leaf] ni {0 1}} {
        set timed 1
      }
      if {$direction eq "in" && $leaf_direction eq "input"} {
        foreach edge {rise fall} {
          set latest [finite [get_property $leaf arrival_max_$edge]]
          set earliest [finite [get_property $leaf arrival_min_$edge]]
          if {$latest ne ""} {
            set use [expr {$latest - $late}]
            if {$setup_use eq "" || $use > $setup_use} { set setup_use $use }
          }
          if {$earliest ne ""} {
            set use [expr {$earliest - $early}]
            if {$hold_use eq "" || $use < $hold_use} { set hold_use $use }
          }
        }
      } elseif {$direction eq "out" && $leaf_direction eq "output"} {
        foreach edge {rise fall} {
          set latest [finite [get_property $leaf arrival_max_$edge]]
          set setup_slack [finite [get_property $leaf slack_max_$edge]]
          set earliest [finite [get_property $leaf arrival_min_$edge]]
          set hold_slack [finite [get_property $leaf slack_min_$edge]]
          if {$latest ne "" && $setup_slack ne ""} {
            set use [expr {$early + $period - $setup_uncertainty - ($latest + $setup_slack)}]
            if {$setup_use eq "" || $use > $setup_use} { set setup_use $use }
          }
          if {$earliest ne "" && $hold_slack ne ""} {
            set use [expr {$late + $hold_uncertainty - ($earliest - $hold_slack)}]
            if {$hold_use eq "" || $use < $hold_use} { set hold_use $use }
          }
        }
      }
    }
    if {![dict exists $rows $group]} {
      dict set rows $group [dict create direction $direction budget $budget \
        setup_use "" setup_port "" hold_use "" hold_port "" timed 0]
    }
    set row [dict get $rows $group]
    if {$timed} {
      dict set row timed 1
    }
    if {$setup_use ne "" && ([dict get $row setup_use] eq "" || $setup_use > [dict get $row setup_use])} {
      dict set row setup_use $setup_use
      dict set row setup_port $port
    }
    if {$hold_use ne "" && ([dict get $row hold_use] eq "" || $hold_use < [dict get $row hold_use])} {
      dict set row hold_use $hold_use
      dict set row hold_port $port
    }
    dict set rows $group $row
  }
  return $rows
}

# Least margin per copy and table row, one line each, for the hand-off
proc write_budget_table {path mode corner tables} {
  global budget_groups lanes
  set lines [list "# lane port budgets, $mode mode, $corner corner, least margin per copy and row (ps)" \
    "# inputs: $::env(FLAT_SOURCE)" "# layout: [layout_note]" "# checkout: [checkout]" \
    "# lane row dir budget_max budget_min setup_margin setup_port hold_margin hold_port"]
  foreach lane $lanes {
    set table [dict get $tables $lane]
    set names [dict keys $budget_groups]
    foreach name [lsort [dict keys $table]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
    foreach name $names {
      if {![dict exists $table $name]} {
        continue
      }
      set row [dict get $table $name]
      lappend lines [format "%-8s %-26s %-3s %5s %5s %8s %-16s %8s %s" $lane $name [dict get $row direction] \
        [budget_text [dict get $row budget_max]] [budget_text [dict get $row budget_min]] \
        [ps [dict get $row setup]] [value_or_dash [dict get $row setup_port]] \
        [ps [dict get $row hold]] [value_or_dash [dict get $row hold_port]]]
    }
  }
  write_file $path "[join $lines \n]\n"
}

proc checkout {} {
  return [expr {[info exists ::env(FLAT_CHECKOUT)] && $::env(FLAT_CHECKOUT) ne "" ? $::env(FLAT_CHECKOUT) : "unknown"}]
}

# Where each level's netlist came from, as the copy rules noted it
proc layout_note {} {
  set notes {}
  foreach name {FLAT_LANE_NETLIST FLAT_TOP_NETLIST} {
    set note [file join [file dirname $::env($name)] source.txt]
    if {[file exists $note]} {
      lappend notes [string trim [read_file $note]]
    }
  }
  return [expr {[llength $notes] ? [join $notes "; "] : "not noted"}]
}

# FLAT RUN
proc time_flat {} {
  global lanes out_dir
  set started [clock seconds]
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set problems {}
  set notes {}
  set summary [list "flat timing, $mode mode, $corner corner" "inputs: $::env(FLAT_SOURCE)" \
    "layout: [layout_note]" "checkout: [checkout]"]

  load_flat $corner
  lassign [unannotated_drivers] missing partial text
  write_file $out_dir/parasitics.rpt $text
  if {[llength $missing] || $partial} {
    lappend problems "parasitics: [llength $missing] driven nets without parasitics and $partial partly annotated (parasitics.rpt)"
  }

  lassign [read_flat_constraints $::env(FLAT_TOP_SDC) $::env(FLAT_LANE_SDC)] unmatched said
  write_file $out_dir/sdc.log $said
  foreach line $unmatched {
    lappend problems "sdc: $line"
  }
  if {[llength $::flat_opened_gates]} {
    lappend notes "[llength $::flat_opened_gates] clock gates with their test enable held at 1 are timed open"
  }
  # Unclocked registers, loops and clocks that lost their source point to a
  # netlist that no longer fits the constraints. The resets' missing input
  # delays and their synchronizers' open inputs are the SDC's own choice.
  capture text {check_setup -verbose}
  write_file $out_dir/check_setup.rpt $text
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)} $line -> what]} {
      if {[regexp {unclocked|loop|generated clock|multiple clocks|no clock} $what]} {
        lappend problems "check_setup: $what"
      } else {
        lappend notes "check_setup: $what"
      }
    }
  }

  # HEADLINE FIGURES
  # Read back from the timer's own report, so that a changed format fails here
  capture text {
    report_worst_slack -max -digits 2
    report_tns -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -min -digits 2
  }
  write_file $out_dir/figures.rpt $text
  set figures {}
  foreach {key pattern} {wns {worst slack max (\S+)} tns {tns max (\S+)}
                         hold {worst slack min (\S+)} hold_tns {tns min (\S+)}} {
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
      lappend problems "figures.rpt: no $key in the timer's report"
      set value ""
    }
    dict set figures $key $value
  }
  lappend summary [format "WNS %s ps, TNS %s ps, worst hold %s ps, hold TNS %s ps" \
    {*}[dict values $figures]]
  if {[dict get $figures wns] ne "" && [dict get $figures wns] < 0} {
    lappend problems "setup: worst slack [dict get $figures wns] ps"
  }
  if {[dict get $figures hold] ne "" && [dict get $figures hold] < 0} {
    lappend problems "hold: worst slack [dict get $figures hold] ps"
  }

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

  # Ten worst ends over every path group, one line each
  set text ""
  foreach side {max min} {
    set ends [sorted_ends [find_timing_paths -path_delay $side -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack] 10]
    append text "[expr {$side eq "max" ? "setup" : "hold"}], ten worst ends (slack ps, clock, start -> end)\n"
    foreach path_end $ends {
      set clock [get_property $path_end endpoint_clock]
      append text [format "%9.1f  %-8s %s -> %s\n" [get_property $path_end slack] \
        [expr {$clock eq "" ? "-" : [get_name $clock]}] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
    append text \n
  }
  write_file $out_dir/worst_paths.rpt $text

  # CLOCK ARRIVAL AT EACH LANE
  set budgets [lane_budgets $::env(FLAT_LANE_SDC)]
  set arrivals [register_clock_arrivals]
  set unclocked 0
  foreach lane $lanes {
    set early_times($lane) {}
    set late_times($lane) {}
  }
  foreach arrival $arrivals {
    lassign $arrival name kind early late
    if {$late eq ""} {
      incr unclocked
      continue
    }
    set lane [lane_of $name]
    if {$kind eq "flop" && $lane ne "top"} {
      lappend early_times($lane) $early
      lappend late_times($lane) $late
    }
  }
  if {$unclocked} {
    lappend problems "$unclocked register clock pins have no clock arrival"
  }

  # LANE BOUNDARY PATHS
  # The timer frees a search's path ends at the next search, so each is
  # reported before the next begins.
  set period [get_property [lindex [get_clocks [lindex [dict get $budgets clock_ports] 0]] 0] period]
  set text ""
  set full {max "" min ""}
  set crossing {max {} min {}}
  foreach lane $lanes {
    set pins [lane_ports $lane [dict get $budgets clock_ports]]
    foreach side {max min} {
      set ends [sorted_ends [find_timing_paths -through $pins -path_delay $side \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 10]
      append text "$lane, [expr {$side eq "max" ? "setup" : "hold"}], worst 10\n"
      foreach path_end $ends {
        set line [path_line $path_end]
        append text $line\n
        dict lappend crossing $side [list [get_property $path_end slack] $line]
      }
      append text \n
      capture paths {sta::report_path_ends $ends}
      dict append full $side $paths
      set worst($lane,$side) [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
      if {![llength $ends]} {
        lappend problems "$lane: no $side path crosses its boundary"
      }
    }
  }
  write_file $out_dir/lane_paths.rpt $text
  write_file $out_dir/boundary_setup.rpt [dict get $full max]
  write_file $out_dir/boundary_hold.rpt [dict get $full min]

  # Ten worst over all lanes
  foreach side {max min} {
    lappend summary "" "ten worst [expr {$side eq "max" ? "setup" : "hold"}] paths across a lane boundary (slack ps, port, start -> end)"
    foreach pair [lrange [lsort -real -index 0 [lsort -unique [dict get $crossing $side]]] 0 9] {
      lappend summary [lindex $pair 1]
    }
  }

  # PORT BUDGETS
  # Use is the top's side in the terms of the lane's SDC: the input delay
  # that the latest or earliest arrival amounts to, and the output delay that
  # the top's capture asks for, each against the lane's mean clock arrival.
  # A port group that is held by case analysis or that no cell of the lane
  # reads has no arrival and no margin.
  set text [format "%-8s %-14s %-4s %7s %7s  %8s %7s %-16s  %8s %7s %s\n" lane group dir \
    max min setup_use margin worst hold_use margin worst]
  lappend summary "" "lane boundary: worst setup and hold slack, least budget margin (ps)"
  set budget_problems {}
  set untimed {}
  set least_margin {setup "" hold ""}
  foreach lane $lanes {
    set lane_mean [list [mean $early_times($lane)] [mean $late_times($lane)]]
    set least_setup ""
    set least_hold ""
    set rows [budget_rows $lane $budgets $period $lane_mean]
    set table($lane) [table_rows $rows]
    foreach group [lsort [dict keys $rows]] {
      set row [dict get $rows $group]
      set budget_max [dict get $row budget max]
      set budget_min [dict get $row budget min]
      set setup_use [dict get $row setup_use]
      set hold_use [dict get $row hold_use]
      set setup_margin [expr {$setup_use eq "" || $budget_max eq "" ? "" : $budget_max - $setup_use}]
      set hold_margin [expr {$hold_use eq "" || $budget_min eq "" ? "" : $hold_use - $budget_min}]
      append text [format "%-8s %-14s %-4s %7s %7s  %8s %7s %-16s  %8s %7s %s\n" $lane $group \
        [dict get $row direction] $budget_max $budget_min [ps $setup_use] [ps $setup_margin] \
        [dict get $row setup_port] [ps $hold_use] [ps $hold_margin] [dict get $row hold_port]]
      if {$budget_max eq "" || $budget_min eq ""} {
        lappend budget_problems "budget: $lane $group has no maximum or minimum delay in $::env(FLAT_LANE_SDC)"
      }
      if {![dict get $row timed]} {
        if {$group ni $untimed} {
          lappend untimed $group
        }
      } else {
        foreach side {setup hold} use [list $setup_use $hold_use] {
          if {$use eq ""} {
            lappend budget_problems "budget: $lane $group has no $side arrival to measure (budgets.rpt)"
          }
        }
      }
      foreach side {setup hold} margin [list $setup_margin $hold_margin] {
        if {$margin ne "" && $margin < 0} {
          lappend budget_problems [format "budget: %s %s %s margin %s ps at %s (budgets.rpt)" \
            $lane $group $side [ps $margin] [dict get $row ${side}_port]]
        }
      }
      if {$setup_margin ne "" && ($least_setup eq "" || $setup_margin < [lindex $least_setup 0])} {
        set least_setup [list $setup_margin $group]
      }
      if {$hold_margin ne "" && ($least_hold eq "" || $hold_margin < [lindex $least_hold 0])} {
        set least_hold [list $hold_margin $group]
      }
    }
    foreach side {setup hold} least [list $least_setup $least_hold] {
      if {$least eq ""} {
        lappend budget_problems "budget: $lane has no $side margin (budgets.rpt)"
      } elseif {[dict get $least_margin $side] eq "" || [lindex $least 0] < [lindex [dict get $least_margin $side] 0]} {
        dict set least_margin $side [list [lindex $least 0] "$lane [lindex $least 1]"]
      }
    }
    lappend summary [format "%-8s setup %7s hold %7s  budget margin setup %7s (%s) hold %7s (%s)  clock mean %s" \
      $lane [ps $worst($lane,max)] [ps $worst($lane,min)] [ps [lindex $least_setup 0]] [lindex $least_setup 1] \
      [ps [lindex $least_hold 0]] [lindex $least_hold 1] [ps [mean $lane_mean]]]
  }
  write_file $out_dir/budgets.rpt $text
  write_budget_table $out_dir/lane_budgets.rpt $mode $corner [array get table]
  lassign [dict get $least_margin setup] setup_margin setup_where
  lassign [dict get $least_margin hold] hold_margin hold_where
  lappend summary [format "budget margin: setup %s ps (%s), hold %s ps (%s)" \
    [ps $setup_margin] $setup_where [ps $hold_margin] $hold_where]
  lappend problems {*}$budget_problems
  if {[llength $untimed]} {
    lappend notes "lane ports held constant or read by no cell, without a margin: [join $untimed {, }]"
  }

  # VERDICT
  lappend summary "" "run time [expr {[clock seconds] - $started}] s"
  foreach note $notes {
    lappend summary "NOTE $note"
  }
  foreach problem $problems {
    lappend summary "FAIL $problem"
  }
  if {![llength $problems]} {
    lappend summary "PASS flat timing, $mode mode, $corner corner"
  }
  write_file $out_dir/summary.rpt "[join $summary \n]\n"
  puts [join $summary \n]
  exit [expr {[llength $problems] ? 1 : 0}]
}

# BUDGET TABLE
# The documents' table of lane port budgets, from the lane_budgets.rpt of a
# setup run and of one or more hold runs
proc read_budget_report {path} {
  set rows [dict create]
  set layout ""
  set commit unknown
  foreach line [split [read_file [need_file $path "lane budget report"]] \n] {
    if {[regexp {^# layout: (.*)} $line -> layout] || [regexp {^# checkout: (\S+)} $line -> commit]} {
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![margin_line $line]} {
      stop "$path: unread line: $line"
    }
    lassign $line lane name direction budget_max budget_min setup setup_port hold hold_port
    dict set rows $name $lane [dict create direction $direction budget_max $budget_max \
      budget_min $budget_min setup $setup setup_port $setup_port hold $hold hold_port $hold_port]
  }
  if {![dict size $rows]} {
    stop "$path: no margins"
  }
  return [list $rows $layout $commit]
}

# A line of lane_budgets.rpt: nine words, each margin a number or -
proc margin_line {line} {
  if {[catch {llength $line} words] || $words != 9} {
    return 0
  }
  foreach value [list [lindex $line 5] [lindex $line 7]] {
    if {$value ne "-" && ![string is double -strict $value]} {
      return 0
    }
  }
  return 1
}

proc signed {value} {
  if {$value in {"" -}} {
    return "-"
  }
  return [format %+.1f $value]
}

proc run_corner {run} {
  return [lindex [split $run _] end]
}

proc write_budget_doc_table {} {
  global lanes
  lassign [read_budget_report $::env(FLAT_SETUP_BUDGETS)] setup_rows layout setup_commit
  if {[llength $::env(FLAT_HOLD_RUNS)] != [llength $::env(FLAT_HOLD_BUDGETS)]} {
    stop "FLAT_HOLD_RUNS and FLAT_HOLD_BUDGETS differ in length"
  }
  set hold_runs {}
  set sources [list "$::env(FLAT_SETUP_RUN) of $setup_commit"]
  foreach run $::env(FLAT_HOLD_RUNS) path $::env(FLAT_HOLD_BUDGETS) {
    lassign [read_budget_report $path] rows - commit
    lappend hold_runs $run $rows
    if {"$run of $commit" ni $sources} {
      lappend sources "$run of $commit"
    }
  }
  set run [join [lmap source $sources {regsub {^(\S+)} $source {``\1``}}] ", "]
  set lines [list ".. Written by checks/flat_timing.tcl (make handoff-flat) from the flat runs" \
    "   [join $sources " and "], setup from $::env(FLAT_SETUP_RUN) and hold" \
    "   the least of [join $::env(FLAT_HOLD_RUNS) " and "], on the layout of" \
    {*}[lmap level [split [string map {"; " ";"} $layout] ";"] {format "   %s" $level}] "" \
    ".. list-table::" "   :header-rows: 1" "   :widths: 22 12 14 14 14 14 10" "" "   * - Ports" "     - Budget"]
  foreach lane $lanes {
    lappend lines "     - ``$lane``"
  }
  lappend lines "     - Run"
  foreach name [dict keys $setup_rows] {
    set first [dict get $setup_rows $name [lindex [dict keys [dict get $setup_rows $name]] 0]]
    set ports [join [lmap port [split $name /] {format ``%s`` $port}] ", "]
    lappend lines "   * - $ports" \
      "     - [dict get $first budget_max] / [dict get $first budget_min] [dict get $first direction]"
    foreach lane $lanes {
      set setup [expr {[dict exists $setup_rows $name $lane] ? [dict get $setup_rows $name $lane setup] : "-"}]
      set hold "-"
      set hold_corner ""
      foreach {hold_run rows} $hold_runs {
        if {![dict exists $rows $name $lane]} {
          continue
        }
        set value [dict get $rows $name $lane hold]
        if {$value ne "-" && ($hold eq "-" || $value < $hold)} {
          set hold $value
          set hold_corner [run_corner $hold_run]
        }
      }
      set cell "[signed $setup] / [signed $hold]"
      if {[llength $hold_runs] > 2 && $hold_corner ne ""} {
        append cell " ($hold_corner)"
      }
      lappend lines "     - $cell"
    }
    lappend lines "     - $run"
  }
  write_file $::env(FLAT_TABLE) "[join $lines \n]\n"
  puts "wrote $::env(FLAT_TABLE) from $::env(FLAT_SETUP_BUDGETS) and $::env(FLAT_HOLD_BUDGETS)"
}

# HAND-OFF OVERVIEW
# Headline figures of the copied reports, which fails when a run failed, a
# report is missing or a lane port exceeds its budget
proc least_margins {path} {
  set least {setup "" hold ""}
  set unread {}
  foreach line [split [read_file $path] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![margin_line $line]} {
      lappend unread $line
      continue
    }
    lassign $line lane name direction budget_max budget_min setup setup_port hold hold_port
    foreach side {setup hold} value [list $setup $hold] port [list $setup_port $hold_port] {
      if {$value ne "-" && ([dict get $least $side] eq "" || $value < [lindex [dict get $least $side] 0])} {
        dict set least $side [list $value "$lane $name $port"]
      }
    }
  }
  return [list $least $unread]
}

proc write_overview {} {
  set out $::env(FLAT_OUT)
  set problems {}
  set layout ""
  set figures {}
  set margins {}
  foreach run $::env(FLAT_RUNS) {
    set folder $out/timing/$run
    if {![file exists $folder/summary.rpt] || ![file exists $folder/status]} {
      lappend problems "$run: no summary or status"
      continue
    }
    set status [string trim [read_file $folder/status]]
    if {$status ne "passed"} {
      lappend problems "$run: $status"
    }
    set summary [read_file $folder/summary.rpt]
    regexp -line {^layout: (.*)$} $summary -> layout
    set commit -
    regexp -line {^checkout: (\S+)} $summary -> commit
    if {![regexp -line {^WNS (\S+) ps, TNS (\S+) ps, worst hold (\S+) ps, hold TNS (\S+) ps} $summary -> wns tns whs hold_tns]} {
      lappend problems "$run: no WNS line in summary.rpt"
      lassign {- - - -} wns tns whs hold_tns
    }
    lappend figures [format "%-10s %-7s %10s %10s %10s %10s  %s" $run $status $wns $tns $whs $hold_tns $commit]
    if {![file exists $folder/lane_budgets.rpt]} {
      lappend problems "$run: no lane_budgets.rpt"
      continue
    }
    lassign [least_margins $folder/lane_budgets.rpt] least unread
    foreach line $unread {
      lappend problems "$run: unread line in lane_budgets.rpt: $line"
    }
    foreach side {setup hold} {
      lassign [dict get $least $side] value where
      lappend margins [format "%-10s %-6s %8s  %s" $run $side [signed $value] $where]
      if {$value eq ""} {
        lappend problems "$run: no $side margin in lane_budgets.rpt"
      } elseif {$value < 0} {
        lappend problems "$run: $where $side budget margin $value ps (lane_budgets.rpt)"
      }
    }
  }

  set skews {}
  foreach corner $::env(FLAT_CORNERS) {
    set report $out/skew/$corner/skew.rpt
    if {![file exists $report]} {
      lappend problems "skew $corner: no skew.rpt"
      continue
    }
    set text [read_file $report]
    set verdict [lindex [split [string trim $text] \n] end]
    if {![string match PASS* $verdict]} {
      lappend problems "skew $corner: $verdict"
    }
    regexp -line {^all flops .*$} $text spread
    lappend skews [format "%-4s %s" $corner $spread] "     $verdict"
  }

  set lines [list "flat timing of pse_top with its four lanes" "layout: $layout" "" \
    [format "%-10s %-7s %10s %10s %10s %10s  %s" run verdict WNS TNS WHS "hold TNS" checkout] {*}$figures "" \
    "least lane port margin of each run (ps; lane, row, port)" {*}$margins "" \
    "clock skew, func mode (ps)" [format "%-4s %-10s %9s %8s %8s %8s %8s" corner group registers min mean max spread] \
    {*}$skews ""]
  foreach problem $problems {
    lappend lines "FAIL $problem"
  }
  if {![llength $problems]} {
    lappend lines "PASS every flat run and skew run passed"
  }
  write_file $out/overview.rpt "[join $lines \n]\n"
  puts [join $lines \n]
  exit [expr {[llength $problems] ? 1 : 0}]
}

# TASKS
if {[info exists flat_procs_only]} {
  return
}
if {[catch {
  switch $::env(FLAT_TASK) {
    estimate { write_placed_level }
    timing { time_flat }
    budget_table { write_budget_doc_table }
    overview { write_overview }
    default { stop "unknown task $::env(FLAT_TASK)" }
  }
} message]} {
  stop "$message"
}
