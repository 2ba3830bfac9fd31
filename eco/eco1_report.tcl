source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set final $::env(ECO_OUT)/final/$::env(DESIGN_NAME)
load_corners $final.odb $::env(SDC_FUNC)
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
}

# REPORTS
report_corners $::env(ECO_OUT)/reports/eco1_final_slack.rpt
puts "func:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
