source [file join [file dirname [info script]] .. lib common.tcl]

set out $::env(ACCOUNTING_RUN)
file mkdir $out
read_db $build_dir/final.odb

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# HOLD BUFFERS FORWARD
# Every sequential input pin, macro pin or port that a cell reaches through
# buffers and combinational cells. Cones are shared, so each cell's set is kept.
array set reach {}
proc reached {inst} {
  global reach
  set name [$inst getName]
  if {[info exists reach($name)]} {
    return $reach($name)
  }
  set reach($name) {}
  set found {}
  foreach net [output_nets $inst] {
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_sequential [$sink getMaster]]} {
        lappend found [$sink getName]/[[$iterm getMTerm] getName]
      } else {
        lappend found {*}[reached $sink]
      }
    }
  }
  set reach($name) [lsort -unique $found]
  return $reach($name)
}

set channel [open $out/hold_reach.tsv w]
puts $channel "buffer\tmaster\tdriver\tendpoints"
foreach inst [insts_of_path hold*] {
  set driver ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} {
          set driver [[$source getInst] getName]
        }
      }
      if {$driver eq ""} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set driver [$bterm getName]
        }
      }
    }
  }
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $driver [join [reached $inst] " "]] \t]
}
close $channel

# CLOCK GATES
# Registers behind each gate, through the tree's buffers and inverters
proc clock_sinks {inst} {
  set flops {}
  set gates {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set name [[$sink getMaster] getName]
      if {[string match ICG* $name]} {
        lappend gates [$sink getName]
      } elseif {[regexp {^(DFF|SDF)} $name]} {
        lappend flops [$sink getName]
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        lassign [clock_sinks $sink] more_flops more_gates
        lappend flops {*}$more_flops
        lappend gates {*}$more_gates
      }
    }
  }
  return [list $flops $gates]
}

set channel [open $out/clock_gates.tsv w]
puts $channel "gate\tmaster\tregisters\tgates"
foreach inst [insts_of_master ICG*] {
  lassign [clock_sinks $inst] flops gates
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [llength $flops] [join $gates " "]] \t]
}
close $channel

set flops 0
foreach inst [[block] getInsts] {
  if {[is_flop $inst]} {
    incr flops
  }
}
puts "$level [llength [insts_of_path hold*]] hold buffers, [llength [insts_of_master ICG*]] clock gates, $flops registers"
