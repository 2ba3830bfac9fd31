source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# Port delays count from the mean clock arrival at the port registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/6_cts.odb $::env(SDC_FUNC)
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

# DESIGN REPAIR
repair_design_with_scan_controls -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 6_repair

# REPORTS
estimate_parasitics -placement
report_corners $reports/6_repair_slack.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
