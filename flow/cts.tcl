source $::env(FLOW_DIR)/common.tcl
source $::env(FLOORPLAN_DATA)
load_stage $::env(FLOW_OUT)/5_detail_place.odb
set reports $::env(FLOW_REPORTS)

# TREE
# The clk_core tree is built level by level by flow/clock_tree.tcl, from
# points of the floorplan down to the leaves.
source $::env(FLOW_DIR)/clock_tree.tcl
global_connect

# TRUNK RULE
# The hops and the region drivers' nets take twice the width and spacing on
# met3 and met4, which halves their resistance.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach name $::clock_cells {
  if {[string match clock_hop_* $name] || [string match clock_root* $name]} {
    assign_ndr -ndr clock_trunk -net ${name}_net
  }
}

# LEGALIZATION AND BALANCE
# The cells are legalized before the balance reads their wires, and again
# after it has sized them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
if {[settle_roots]} {
  detailed_placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set leaf_target $::env(CTS_LEAF_TARGET)
if {$::env(CTS_FIRST_PASS) ne ""} {
  read_first_pass $::env(CTS_FIRST_PASS)
  set leaf_target $::env(CTS_ROUTED_TARGET)
}
balance_tree $leaf_target $::env(CTS_TREE_SLEW) $::env(CTS_BALANCE_LEAF_SLEW)
settle_balance $leaf_target
detailed_placement
settle_balance $leaf_target
detailed_placement
check_placement -verbose
check_balance $leaf_target
write_leaf_estimates $::env(FLOW_OUT)/clock_leaves.txt

save_stage 6_cts

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/6_cts_latency.rpt
report_clock_skew -digits 3 >> $reports/6_cts_latency.rpt
report_worst_slack -max > $reports/6_cts_slack.rpt
report_worst_slack -min >> $reports/6_cts_slack.rpt
report_tns >> $reports/6_cts_slack.rpt
report_design_area >> $reports/6_cts_slack.rpt
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/6_cts_latency_shift.rpt
