set bank_channel 10.0                    ;# between the pin edges of a bank pair

# BANKS
# Along the north edge in two pairs, each pair's pin edges facing across a
# channel that leads down to the arbiter and crossbar. The pairs are pushed to
# the west and east core edges, so that no short row is left beside a bank.
proc place_macros {} {
  global bank_channel
  set banks [insts_of_master fakeram_256x64]
  lassign [master_size [lindex $banks 0]] bank_width bank_height
  lassign [core_box] core_west core_south core_east core_north
  set bank_y [expr {$core_north - $bank_height}]
  set placements [list \
    [list $core_west MY] \
    [list [expr {$core_west + $bank_width + $bank_channel}] R0] \
    [list [expr {$core_east - 2 * $bank_width - $bank_channel}] MY] \
    [list [expr {$core_east - $bank_width}] R0]]
  foreach bank $banks placement $placements {
    lassign $placement x orient
    place_fixed $bank $x $bank_y $orient
  }
}
