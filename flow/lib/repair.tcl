source [file join [file dirname [info script]] common.tcl]

load_stage 5_stitch
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
run_hook before_repair

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer)
estimate_parasitics -placement
repair_design

# TIMING
# The level's own repair and fixes
source $level_dir/eco.tcl

# LEGAL PLACEMENT
# Legalizing moves cells of the latest paths, so setup is repaired once more
# on the legal placement.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_repair_placement.rpt

estimate_parasitics -placement
report_stage 6_repair
save_stage 6_repair def verilog
