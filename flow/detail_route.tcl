source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/7_global_route.odb $::env(SDC_FUNC)
set reports $::env(FLOW_REPORTS)

# ROUTING
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/8_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports/8_antennas.rpt

save_stage 8_detail_route
