# LAYOUT TOOL SETTINGS

# Effort is stated rather than left to the default, so that results repeat
# whatever the tool's configuration says
proc hook_after_constraints {} {
  set_effort normal
}

# The tree builder trades skew for slack unless a bound is given
proc hook_before_clock {} {
  lappend ::flow(clock_options) -max_skew $::flow(clock_skew)
}
