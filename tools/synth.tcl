lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [env_or SYNTH_THREADS 4]

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views in ns come last.
set vt_list [env_or SYNTH_VT "LVT RVT"]
foreach vt $vt_list {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib [env_or SYNTH_MACRO_LIBS ""] {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [env_or SYNTH_MACRO_LEFS ""] {
  read_lef $lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs DFFHQN
# in every flop. Scan flops come in by the swap, and clock gates only where
# the RTL places them.
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}

# REGISTERS
# Registers keep their names, their polarity and their twins, so that the
# scan swap, the equivalence check and sign-off's rtl check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set read_options [list -top $top -library_dir [file dirname [lindex $sources end]]]
foreach box [env_or SYNTH_BLACKBOXES ""] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
read_sdc $sdc

synthesize -effort [env_or SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
