# SETTINGS
set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DEF)
set parasitics $::env(HANDOFF_SPEF)
set draft $::env(HANDOFF_DRAFT)
set slack_file $::env(HANDOFF_SLACK)
set_thread_count $::env(FLOW_THREADS)

# ROUTED LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $design
read_spef $parasitics

# PORT SLACK
proc port_slack {direction port side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# A port that no path passes takes the commonest shift of its clock, so
# that its number reads like its neighbours'.
proc common_shift {common clock direction side} {
  set best 0.0
  set count 0
  dict for {key times} $common {
    if {[lrange $key 0 2] eq [list $clock $direction $side] && $times > $count} {
      set best [lindex $key 3]
      set count $times
    }
  }
  return $best
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

set delay_format "set_%s_delay %.3f -clock \[get_clocks {%s}\] -%s %s \[get_ports {%s}\]"
set draft_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) (.*) \[get_ports \{([^\}]+)\}\]$}

switch $step {
  resolve {
    # SIGN-OFF'S READING OF THE MODE
    # The constraints are read as sign-off reads them after the tree, so that
    # their port procedures pick the same reference register.
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER $corner
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $draft.raw

    # REFERENCE ARRIVALS
    # A first number for each port adds the reference register's late clock
    # arrival to a -max delay and its early arrival to a -min delay (less, for
    # an output). The worst slack of each port under the reference pin is kept
    # for the second step.
    set reference_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    set lines {}
    set slacks {}
    set source [open $draft.raw]
    while {[gets $source line] >= 0} {
      if {[string match "#*" $line] || $line eq ""} {
        continue
      }
      if {![string match "*-reference_pin*" $line]} {
        lappend lines $line
        continue
      }
      if {![regexp $reference_pattern $line -> direction budget clock options reference port]} {
        error "cannot read the reference pin of: $line"
      }
      set reference [get_pins $reference]
      set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      set sides [lmap side {min max} { if {"-$side" in $options} { set side } else continue }]
      if {![llength $sides]} {
        set sides {min max}
      }
      set options [string trim [regsub -all {\s*-(min|max)\M} $options ""]]
      foreach side $sides {
        set start [expr {[get_property $reference arrival_${side}_rise] - $edge}]
        set delay [expr {$direction eq "input" ? $budget + $start : $budget - $start}]
        lappend lines [format $delay_format $direction $delay $clock $side $options $port]
        lappend slacks [list $direction $port $side [port_slack $direction $port $side]]
      }
    }
    close $source
    file delete $draft.raw
    write_lines $draft $lines
    write_lines $slack_file [lmap item $slacks {join $item \t}]
  }

  calibrate {
    # PLAIN NUMBERS
    # A port's plain number differs from its reference pin by more than that
    # register's arrival where the clock is generated, because the timer then
    # also counts the generated clock's source latency and its reconvergence at
    # the port. Each number is therefore moved by the difference between the
    # worst slack of its port here and under the reference pin. Every path
    # through a port moves alike, so the worst one lands on sign-off's slack.
    read_sdc $draft
    set target {}
    set source [open $slack_file]
    while {[gets $source line] >= 0} {
      lassign [split $line \t] direction port side slack
      dict set target $direction,$port,$side $slack
    }
    close $source

    set source [open $draft]
    set draft_lines [split [string trimright [read $source]] \n]
    close $source

    set shifts {}
    set common {}
    foreach line $draft_lines {
      if {[regexp $draft_pattern $line -> direction delay clock side options port]
          && [dict exists $target $direction,$port,$side]} {
        set wanted [dict get $target $direction,$port,$side]
        set found [port_slack $direction $port $side]
        if {$wanted ne "" && $found ne ""} {
          set shift [format %.3f [expr {$found - $wanted}]]
          dict set shifts $direction,$port,$side $shift
          dict incr common [list $clock $direction $side $shift]
        } elseif {$wanted ne $found} {
          error "$port has a $side path with one of the two constraints only"
        }
      }
    }

    set lines {}
    foreach line $draft_lines {
      if {![regexp $draft_pattern $line -> direction delay clock side options port]
          || ![dict exists $target $direction,$port,$side]} {
        lappend lines $line
        continue
      }
      if {[dict exists $shifts $direction,$port,$side]} {
        set shift [dict get $shifts $direction,$port,$side]
      } else {
        set shift [common_shift $common $clock $direction $side]
      }
      set delay [expr {$side eq "max" ? $delay + $shift : $delay - $shift}]
      lappend lines [format $delay_format $direction $delay $clock $side $options $port]
    }

    set header [list \
      "# Written by flow/handoff/sdc.tcl from $design" \
      "# (sha256 [string range [lindex [exec sha256sum $design] 0] 0 11]) and $::env(HANDOFF_SPEF_NAME), mode $mode, corner $corner" \
      "set_units -time ps -capacitance fF"]
    write_lines $::env(HANDOFF_OUT) [concat $header $lines]
    puts "handoff sdc: $::env(HANDOFF_OUT)"
  }
}
