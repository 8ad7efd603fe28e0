source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
read_constraints

# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour under the same name, so
# that registers still pair with the RTL. Both store the complement on QN.
# The swap is a new instance because the masters' pins differ.
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $::flow(top)"
}

set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[is_flop $inst] && ![string match SDF* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with an asynchronous control have no scan twin and stay out of the chains
set channel [open $report_dir/3_scan_swap.rpt w]
puts $channel "swapped $swapped"
puts $channel "not_swapped [llength $kept]"
foreach line $kept {
  puts $channel "  $line"
}
close $channel

global_connect
save_stage 3_scan
