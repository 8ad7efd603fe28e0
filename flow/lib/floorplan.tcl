source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] outline.tcl]

load_netlist $build_dir/1_synth.v
read_constraints
run_hook after_load

# OUTLINE
# The level's floorplan gives make_outline and place_macros; macros go in
# after the pins, which some of them stand over.
source $level_dir/floorplan.tcl
make_outline
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# PINS
source $level_dir/pins.tcl
place_south_pins $pin_order $flow(pin_layers)

# MACROS AND KEEP-OUTS
place_macros
foreach inst [insts_of_master *] {
  if {[[$inst getMaster] isBlock]} {
    set halo [um $flow(macro_halo)]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# TAPS
# Row pieces under 14 um beside macros would get no tap, so they are cut away.
tapcell -distance $flow(tap_distance) \
  -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo) \
  -row_min_width 14

# POWER GRID
source $level_dir/pdn.tcl
pdngen

report_outline $report_dir/2_floorplan_outline.rpt
save_stage 2_floorplan def
