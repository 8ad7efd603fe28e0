# SETTINGS
set level $::env(CORRELATION_LEVEL)
set corner $::env(CORRELATION_CORNER)
set out $::env(CORRELATION_RUN)
set count $::env(CORRELATION_COUNT)
set_thread_count $::env(CORRELATION_THREADS)
file mkdir $out

# ROUTED LAYOUT AND SIGN-OFF'S PARASITICS
foreach lef $::env(CORRELATION_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
read_def $::env(CORRELATION_DEF)
read_spef $::env(CORRELATION_SPEF)

# CONSTRAINTS
# The functional mode as sign-off reads it after the clock tree: test controls
# held low, port budgets from the registers' clock arrival, no lane budgets.
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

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

# WORST ENDPOINTS
# Setup at the slow corner and hold at the fast one, one line an endpoint
set side [expr {$corner eq "FF" ? "min" : "max"}]
set rows {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
                    -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set kind [expr {[llength [get_ports -quiet $endpoint]] ? "port" : "pin"}]
  lappend rows [list [get_property $path_end slack] $endpoint $kind [get_full_name [get_property $path_end startpoint]]]
}
set lines {}
set seen {}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack endpoint kind start
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1
  lappend lines [join [list $endpoint $kind [ps $slack] $start] \t]
  if {[llength $lines] == $count} {
    break
  }
}
write_lines $out/endpoints.tsv $lines

# CLOCK NETS
# Every net from the clock port through buffers, inverters and clock gates
# down to the clock pins of registers and macros. The AXI clock is generated
# at a clock gate, so it is reached on the way.
set block [ord::get_db_block]
set clock_nets {}
set queue [list [[$block findBTerm clk] getNet]]
set register_pins 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $clock_nets $name]} {
    continue
  }
  dict set clock_nets $name 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      incr register_pins
    }
  }
}
write_lines $out/clock_nets.txt [lsort [dict keys $clock_nets]]
puts "clock nets [dict size $clock_nets], clock pins reached $register_pins,\
  register clock pins [llength [all_registers -clock_pins]]"
puts "worst setup [ps [worst_slack -max]] hold [ps [worst_slack -min]]"
