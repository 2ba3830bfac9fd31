source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/modes.tcl
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/6_shift.odb $::env(SDC_FUNC)
set reports $::env(FLOW_REPORTS)

# CAPACITY
# The lower layers give up more of their tracks to pin access and the met1
# rails, so their global capacity is cut more than that of met3 and met4.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST ROUTE
global_route -congestion_report_file $reports/7_congestion.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
repair_design_with_scan_controls -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_SETUP_FLAGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# HOLD IN SHIFT
repair_hold_in_shift $::env(HOLD_MARGIN)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
if {[reattach_displaced_sinks $::env(CTS_SINK_REACH)] > 0} {
  detailed_placement
  check_placement -verbose
}

# SECOND ROUTE AND ANTENNAS
# Diodes are added with a 30% margin under the antenna ratios, because the
# detailed routes come out longer than the global ones.
global_route -congestion_report_file $reports/7_congestion.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/7_congestion.rpt
global_connect

save_stage 7_global_route

# REPORTS
estimate_parasitics -global_routing
report_corners $reports/7_global_route_slack.rpt
report_hold_by_mode $reports/7_global_route_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
