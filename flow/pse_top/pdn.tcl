# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH AND STRIP GRID
# The mesh on M8 and M9 spans the die and takes its feed at the bumps on M9.
# M9 may be at most 2 um wide, so each bump column has three straps of its
# rail, 2 um wide and 5 um apart, that span the 12 um pad. VDD columns stand
# at x = 12.5 + 40k um, VSS columns 20 um east of them.
# M8 runs at the lanes' M6 pitch. Each VDD row lies 1.158 um below a VDD pin
# row of the lanes and each VSS row as far above a VSS pin row, so that M7
# carries the lanes' current only that far. The lanes' first VDD pin row is at
# y = 148.317 um.
set bump_column_x 12.5
set m9_strap 2.0
set m8_vdd_row [expr {148.317 - 1.158}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 \
  -offset [expr {fmod($m8_vdd_row - [lindex [core_box] 1], 5.4)}] -starts_with POWER
foreach strap_offset {-5.0 0.0 5.0} {
  add_pdn_stripe -grid core -layer M9 -width $m9_strap -spacing [expr {20 - $m9_strap}] -pitch 40 \
    -offset [expr {$bump_column_x + $strap_offset - [lindex [core_box] 0]}] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 are kept to four rows of cuts at 80 nm: the full
# strap width gave V6 cuts 34 nm apart (V6.S.1-2-3 wants 45) and M6 pads
# 1.57 um high (M6.W.2 allows 0.64).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# M7 straps over the lanes join their M6 supply pins to M8 at the M6 pitch.
# Sign-off feeds each lane at the middle of every M6 pin, so the VDD and VSS
# pair straddles the lanes' centre line (x = 47.925 um in the lane).
# The M6 to M7 cuts stand 0.34 um apart along the strap, as the deck's V6
# spacing needs.
define_pdn_grid -name lanes -macro -cells pse_lane -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 4.293 -starts_with POWER
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# BUFFER SRAMS
define_pdn_grid -name buffers -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo "$flow(macro_halo) $flow(macro_halo) $flow(macro_halo) $flow(macro_halo)"
add_pdn_connect -grid buffers -layers {M4 M5}
