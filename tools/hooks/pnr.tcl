# LAYOUT TOOL SETTINGS

# Effort is stated rather than left to the default, so that results repeat
# whatever the tool's configuration says
# Inputs of one gate that carry one signal are timed one by one, as sign-off's
# timer does. By default they are timed as switching together, which added up
# to 5.4 ps to one gate and put the lane's worst setup 4.8 ps under sign-off's.
# The layout tool also buffers nets into and over hardened blocks against
# switching neighbours, which no limit of the specification or sign-off asks
# for. At the top that took 4,264 buffers at global route (416.7 um2, 8.4% of
# the cell area of release 1.1), so those cures are off.
# Sign-off wants a buffer between every port and its logic, and with setup
# slack to spare the repair took the one behind res_ready into the logic that
# it drives, so the port buffers are kept (they may still be resized).
proc hook_after_constraints {} {
  set_effort normal
  set_joint_inputs 0
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

# The tree builder trades skew for slack unless a bound is given
proc hook_before_clock {} {
  lappend ::flow(clock_options) -max_skew $::flow(clock_skew)
}

# REPAIR OPTIONS
# Options of the layout tool's own that a repair step adds to OpenROAD's
# command, by step name (flow/lib/common.tcl, repair_options)

# Hold repair pads only ends that miss the margin. By default it also pads
# ends that meet it: on the routed top that took 3,242 buffers for one end
# under the margin, and in the lane most of the hold buffers of the tree and
# global-route stages sat on ends that met hold without them.
proc hook_options_hold {} {
  return {-hold_missed_only}
}

# On the routed layout, cells are sized and added in place
proc hook_options_route_hold {} {
  return {-hold_missed_only -skip_cell_moves -skip_placing_again}
}

proc hook_options_route_setup {} {
  return {-skip_cell_moves -skip_placing_again}
}
