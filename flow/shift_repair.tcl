source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# Scan shift is checked on its own constraints, where every clock gate is
# open and clk_ts follows clk_core, so chains that change clock get hold repair
# that the functional mode cannot see.
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/6_repair.odb $::env(SDC_SHIFT)
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

# HOLD REPAIR
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 6_shift

# REPORTS
estimate_parasitics -placement
report_corners $reports/6_shift_slack.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
