# LAYOUT TOOL SETTINGS

# Effort is stated rather than left to the default, so that results repeat
# whatever the tool's configuration says
# Inputs of one gate that carry one signal are timed one by one, as sign-off's
# timer does. By default they are timed as switching together, which added up
# to 5.4 ps to one gate and put the lane's worst setup 4.8 ps under sign-off's.
proc hook_after_constraints {} {
  set_effort normal
  set_joint_inputs 0
}

# The tree builder trades skew for slack unless a bound is given
proc hook_before_clock {} {
  lappend ::flow(clock_options) -max_skew $::flow(clock_skew)
}
