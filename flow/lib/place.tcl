source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
run_hook before_place

# The scan enable gets its tree by place after the stitch, so placement leaves its net whole
set_dont_touch [get_nets scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $flow(place_density)

unset_dont_touch [get_nets scan_en]
estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
