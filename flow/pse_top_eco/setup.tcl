# The top's revision 2 takes the top's settings, times its lanes by their
# revision 2 views and starts from the top's final layout
source $flow_root/flow/pse_top/setup.tcl
set flow(base) pse_top

set lane_views $build_root/pse_lane_eco/views
set flow(macro_lefs) [list $platform/lef/fakeram_256x128.lef $lane_views/pse_lane.lef]
set flow(macro_libs) [dict create \
  SS [list $platform/lib/NLDM/fakeram_256x128.lib $lane_views/pse_lane_SS.lib] \
  TT [list $platform/lib/NLDM/fakeram_256x128.lib $lane_views/pse_lane_TT.lib] \
  FF [list $platform/lib/NLDM/fakeram_256x128.lib $lane_views/pse_lane_FF.lib]]
