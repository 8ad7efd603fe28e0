lassign $argv top out source
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 1

# LIBRARIES
# RVT alone, as the cells around the lane's reorder entries
foreach group {INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
               AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# CELL CHOICE
# The layout's own list of cells that are never used
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}

read_rtl -top $top $source
synthesize -effort high
report_cell_usage -flat > $out.cells.txt
write_netlist $out
