set lane_channel 8.0                     ;# between neighbouring lanes, at most 10
set pin_band 20.0                        ;# rows between the south edge and the SRAMs
set pair_channel 10.0                    ;# between the pin edges of an SRAM pair

proc place_macros {} {
  place_lanes
  place_buffers
}

# LANES
# One row along the north edge, u_lane0 in the west, all R0 so that their
# pins face the strip from the same side. The spare width is shared at both ends.
proc place_lanes {} {
  global lane_channel site_width
  set lanes [insts_of_path u_lane?]
  lassign [master_size [lindex $lanes 0]] lane_width lane_height
  lassign [core_box] core_west core_south core_east core_north
  set lane_row [expr {4 * $lane_width + 3 * $lane_channel}]
  set edge [expr {($core_east - $core_west - $lane_row) / 2}]
  set index 0
  foreach lane $lanes {
    set x [expr {$core_west + $edge + $index * ($lane_width + $lane_channel)}]
    place_fixed $lane [expr {round($x / $site_width) * $site_width}] [expr {$core_north - $lane_height}] R0
    incr index
  }
}

# BUFFER SRAMS
# Pairs whose pin edges face across a channel, each over the pins of its data:
# the ingest buffer's low halves over pg_data[127:0], its high halves over
# pg_data[255:128], and the result buffer over res_data.
proc place_buffers {} {
  global pin_band row_height
  lassign [core_box] core_west core_south core_east core_north
  set y [expr {$core_south + round($pin_band / $row_height) * $row_height}]
  place_pair [insts_of_path u_ingest_buffer.u_bank?_low.*] [pin_span_centre {pg_data[0]} {pg_data[127]}] $y
  place_pair [insts_of_path u_ingest_buffer.u_bank?_high.*] [pin_span_centre {pg_data[128]} {pg_data[255]}] $y
  place_pair [insts_of_path u_result_buffer.u_bank?.*] [pin_span_centre {res_data[0]} {res_data[127]}] $y
}

proc pin_span_centre {first last} {
  set west [lindex [port_location $first] 0]
  set east [lindex [port_location $last] 0]
  return [expr {($west + $east) / 2.0 / [dbu]}]
}

proc place_pair {pair centre y} {
  global pair_channel site_width
  lassign [master_size [lindex $pair 0]] ram_width ram_height
  set west [expr {round(($centre - $ram_width - $pair_channel / 2) / $site_width) * $site_width}]
  place_fixed [lindex $pair 0] $west $y MY
  place_fixed [lindex $pair 1] [expr {$west + $ram_width + $pair_channel}] $y R0
}
