source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set final $::env(FLOW_OUT)/final/$::env(DESIGN_NAME)
load_corners $final.odb $::env(SDC_SHIFT)

# EXTRACTED TIMING IN SHIFT
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
}
report_corners $::env(FLOW_REPORTS)/9_shift_slack.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
