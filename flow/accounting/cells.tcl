source [file join [file dirname [info script]] .. lib common.tcl]

set stage $::env(ACCOUNTING_STAGE)
set out $::env(ACCOUNTING_OUT)

# The synthesized netlist has no database, so it is linked against the kit
if {$stage eq "1_synth"} {
  load_netlist $build_dir/1_synth.v
} else {
  read_db $build_dir/$stage.odb
}

set channel [open $out w]
puts $channel "instance\tmaster\ttype\tarea_um2"
set scale [expr {double([dbu]) * [dbu]}]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set type [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
  puts $channel [join [list [$inst getName] [$master getName] $type [format %.6f $area]] \t]
}
close $channel
puts "$level $stage [llength [[block] getInsts]] instances"
