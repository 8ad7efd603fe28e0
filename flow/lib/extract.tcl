source [file join [file dirname [info script]] common.tcl]

# The flow's parasitics come from OpenROAD's extractor on the routed DEF, the
# extractor that sign-off runs. The layout tool's own extraction held 9.6% more
# capacitance on the lane and put setup 5 ps and hold up to 7 ps off sign-off's.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vt) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $flow(macro_lefs) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives cuts no resistance. The kit's RC settings give it
# per cut in kilohms, and the extractor takes ohms from the cut layer.
foreach setting [kit_rc_settings] {
  lassign $setting kind layer kilohms
  if {$kind eq "via"} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}

# EXTRACTION
# One rules file serves every corner, so one SPEF serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
