# DESIGN
set flow(top) pse_top
set flow(vt) {L R}
set flow(corners) SS                   ;# placement times the slow corner alone

# The lanes are the ECO'd lane of revision 2
set lane_views $build_root/pse_lane_eco/views
set flow(macro_lefs) [list $platform/lef/fakeram_256x128.lef $lane_views/pse_lane.lef]
set flow(macro_libs) [dict create \
  SS [list $platform/lib/NLDM/fakeram_256x128.lib $lane_views/pse_lane_SS.lib] \
  TT [list $platform/lib/NLDM/fakeram_256x128.lib $lane_views/pse_lane_TT.lib] \
  FF [list $platform/lib/NLDM/fakeram_256x128.lib $lane_views/pse_lane_FF.lib]]

# CONSTRAINTS
set flow(sdc) $flow_root/constraints/pse_top/func.sdc
set flow(shift_sdc) $flow_root/constraints/pse_top/shift.sdc
set flow(dont_use) {DFFHQx4_* DFFLQ* *x1p*_ASAP7_* *xp*_ASAP7_*}
set flow(corner_modes) 1                 ;# the lane budgets differ by corner

# FLOORPLAN
set flow(die_um) {422.982 281.880}     ;# frozen with the RTL
set flow(site) asap7sc7p5t
set flow(core_margin) 2.16
set flow(macro_halo) 1.08
set flow(tap_distance) 25
set flow(tap_cell) TAPCELL_ASAP7_75t_R

# ROUTING
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(pin_layers) {M5 M3}
set flow(route_adjustment) 0.20         ;# share of each layer's tracks held back at global route

# ESTIMATES
# Resistance and capacitance factors on the kit's values, from the ratio of
# the extractor's parasitics to each estimate's on the routed layouts. The
# placement factors are the lane's for signal nets, because repair splits the
# top's nets after placement, and both levels' for clock nets.
set flow(estimate_scale) [dict create \
  route  {0.908 0.857} \
  signal {1.148 0.873} \
  clock  {1.42 0.81}]

# PLACEMENT
set flow(place_density) 0.62
set flow(port_buffer) BUFx4f_ASAP7_75t_L
# MARGINS
# Slack in ps that the repairs keep beyond the specification's uncertainty,
# each from the flow's measured error against sign-off (flow/README.rst):
# placement and the tree read single setup ends up to 26 ps better than
# sign-off, global route and the routed layout within 5 ps, and every stage
# reads hold within 1.3 ps of sign-off on average.
set flow(setup_margin) 26                ;# placement and clock tree
set flow(routed_setup_margin) 5          ;# global route and routed layout
set flow(hold_margin) 2

# SCAN
# Chain i runs through lane i/4's chain i%4, then a share of the top's flops
set flow(scan_chains) 16
set flow(scan_blocks) {u_lane0 u_lane1 u_lane2 u_lane3}
set flow(scan_block_chains) 4
set flow(scan_not_last) {u_core_reset_sync.stage1_n* u_axi_reset_sync.stage1_n*}
set flow(scan_enable_buffer) BUFx4f_ASAP7_75t_L
set flow(macro_orients) {R0 MY}

# FILL
set flow(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
