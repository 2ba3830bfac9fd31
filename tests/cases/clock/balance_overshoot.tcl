# The routed balance check on a routed build, with a late end 0.3 ns before
# the real one, so that the check must stop with an error. Run from the
# project's folder with the flow's variables set, for example:
#   make balance-check-case
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routed_balance.tcl
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).odb $::env(SDC_FUNC)
read_spef -corner slow $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).slow.spef
set late [rb_late_end]
puts [format "balance case: real late end %.3f ns, checked against %.3f ns" $late [expr {$late - 0.3}]]
check_routed_balance 0.0 [expr {$late - 0.3}]
