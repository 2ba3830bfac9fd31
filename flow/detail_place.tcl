source $::env(FLOW_DIR)/common.tcl
load_stage $::env(FLOW_OUT)/4_global_place.odb
set reports $::env(FLOW_REPORTS)

# CHANNEL BLOCKAGES
# The partial blockages over the macro channels only steer global placement.
# The legalizer counts them as full blockages, which the taps under them would
# fail, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# LEGALIZATION
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps one
# free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose

save_stage 5_detail_place

# REPORTS
estimate_parasitics -placement
set slack_report $reports/5_detail_place_slack.rpt
puts "setup slack after detailed placement, slow corner, mode func"
report_checks -path_delay max -format end -group_path_count 1 > $slack_report
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} >> $slack_report
report_worst_slack -max >> $slack_report
report_tns >> $slack_report
report_design_area >> $slack_report
report_checks -path_delay max -format end -group_path_count 1
report_worst_slack -max
report_tns
report_design_area
