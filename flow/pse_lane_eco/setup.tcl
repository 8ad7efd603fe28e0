# The lane's revision 2 takes the lane's settings and starts from its final layout
source $flow_root/flow/pse_lane/setup.tcl
set flow(base) pse_lane
