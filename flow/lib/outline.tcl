# OUTLINE HELPERS

set site_width 0.054
set row_height 0.27

# OUTLINE
# The die was frozen with the RTL, and a later netlist (an ECO, another
# synthesis) must not move it, so the core follows from the die and the
# level's margin alone. The specification derives both dies.
proc make_outline {} {
  global flow site_width row_height
  lassign $flow(die_um) die_width die_height
  set margin $flow(core_margin)
  set sites [expr {($die_width - 2 * $margin) / $site_width}]
  set rows [expr {($die_height - 2 * $margin) / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "die $die_width x $die_height um with margin $margin um is not whole sites and rows"
  }
  make_floorplan [expr {round($sites)}] [expr {round($rows)}] $margin
}

# Die and core from whole rows and sites. The corners are written to the
# nanometre, so that no sum of floats loses a site at the snap.
proc make_floorplan {sites rows margin} {
  global site_width row_height flow
  set core_east [format %.3f [expr {$margin + $sites * $site_width}]]
  set core_north [format %.3f [expr {$margin + $rows * $row_height}]]
  set die_east [format %.3f [expr {$core_east + $margin}]]
  set die_north [format %.3f [expr {$core_north + $margin}]]
  initialize_floorplan -site $flow(site) -die_area [list 0 0 $die_east $die_north] \
    -core_area [list $margin $margin $core_east $core_north]
}

proc core_box {} {
  set box [[block] getCoreArea]
  set scale [dbu]
  return [list [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
               [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double([dbu])}] [expr {[$master getHeight] / double([dbu])}]]
}

# place_macro moves the macro by up to a track, so that its pins lie on the
# tracks of their layers; the router cannot reach a pin between tracks.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # A macro set against the core's edge can be moved past it; it then goes in by steps
  lassign [core_box] west south east north
  for {set step 0} {$step < 20} {incr step} {
    set box [$inst getBBox]
    set out_x [expr {max([$box xMax] / double([dbu]) - $east, 0) - max($west - [$box xMin] / double([dbu]), 0)}]
    set out_y [expr {max([$box yMax] / double([dbu]) - $north, 0) - max($south - [$box yMin] / double([dbu]), 0)}]
    if {$out_x == 0 && $out_y == 0} {
      break
    }
    set x [expr {$x - ($out_x > 0 ? 0.01 : ($out_x < 0 ? -0.01 : 0))}]
    set y [expr {$y - ($out_y > 0 ? 0.01 : ($out_y < 0 ? -0.01 : 0))}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# SOUTH-EDGE PINS
# Pins run west to east in the order given, alternating between the layers so
# that neighbours on one layer stand two pitches apart. Each x is snapped to a
# track of its own layer.
proc place_south_pins {order layers {margin 2.0}} {
  set die [[block] getDieArea]
  set scale [dbu]
  set west [expr {[$die xMin] / double($scale) + $margin}]
  set east [expr {[$die xMax] / double($scale) - $margin}]
  set count [llength $order]
  set step [expr {($east - $west) / ($count - 1)}]
  set last_x -1
  set index 0
  foreach port $order {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [[[block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX]
    set x [expr {round(($west + $index * $step) * $scale)}]
    set x [nearest_track $grid $x]
    if {$x <= $last_x} {
      error "pins $port and its west neighbour meet at x=$x; the edge is too short"
    }
    set last_x $x
    place_pin -pin_name $port -layer $layer_name \
      -location [list [expr {$x / double($scale)}] 0] -force_to_die_boundary
    incr index
  }
}

proc nearest_track {grid x} {
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $x) < abs($best - $x)} {
      set best $track
    }
    if {$track > $x} {
      break
    }
  }
  return $best
}

# Bus ports expanded bit by bit, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc report_outline {file} {
  global flow
  set die [[block] getDieArea]
  set core [core_box]
  set scale [dbu]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set cells [design_area_um2 std]
  set macros [design_area_um2 macro]
  set taps [design_area_um2 tap]
  set channel [open $file w]
  puts $channel [format "die_um          %.3f x %.3f" [expr {[$die dx] / double($scale)}] [expr {[$die dy] / double($scale)}]]
  puts $channel [format "core_um         %.3f %.3f %.3f %.3f" {*}$core]
  puts $channel [format "core_area_um2   %.1f" $core_area]
  puts $channel [format "cell_area_um2   %.1f" $cells]
  puts $channel [format "macro_area_um2  %.1f" $macros]
  puts $channel [format "tap_area_um2    %.1f" $taps]
  puts $channel [format "utilization     %.4f" [expr {($cells + $macros) / $core_area}]]
  puts $channel [format "utilization_taps %.4f" [expr {($cells + $macros + $taps) / $core_area}]]
  close $channel
}
