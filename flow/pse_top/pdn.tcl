# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH AND STRIP GRID
# The mesh on M8 and M9 spans the die and takes its feed at the bumps on M9.
# Each bump column has one M9 strap of its rail under it, as wide as the
# 12 um pad: VDD columns at x = 12.5 + 40k um, VSS columns 20 um east of them.
# The offset runs from the core's west edge to the first strap's centre line.
# The strip's rows reach the mesh by M5 straps and stacked vias to M8.
set bump_column_x 12.5
set bump_pad 12.0
set m9_offset [expr {$bump_column_x - [lindex [core_box] 0]}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $bump_pad -spacing [expr {20 - $bump_pad}] -pitch 40 \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 are kept to four rows of cuts at 80 nm: the full
# strap width gave V6 cuts 34 nm apart (V6.S.1-2-3 wants 45) and M6 pads
# 1.57 um high (M6.W.2 allows 0.64).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# M7 straps only over the lanes, where the mesh joins their M6 supply pins.
# The M6 to M7 cuts stand 0.34 um apart along the strap, as the deck's V6
# spacing needs.
define_pdn_grid -name lanes -macro -cells pse_lane -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# BUFFER SRAMS
define_pdn_grid -name buffers -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo "$flow(macro_halo) $flow(macro_halo) $flow(macro_halo) $flow(macro_halo)"
add_pdn_connect -grid buffers -layers {M4 M5}
