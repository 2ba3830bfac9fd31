source $::env(FLOW_DIR)/common.tcl
load_stage $::env(FLOW_OUT)/3_pdn.odb
set reports $::env(FLOW_REPORTS)

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
# The placer's own buffering is turned off. On this design it added about
# 8,000 cells for 0.25 ns at the worst clk_core endpoint, which repair after
# the clock tree can win back more cheaply.
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY)

# REGIONS
# The cells stay where the regions put them. Without the regions, the
# buffers that repair and the clock tree add can stand next to their loads.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# The blockage over the channel rows beyond the cell reach is lifted, so
# that repair can buffer the pins of the north-east macro there.
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$box xMin] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# PORT BUFFERS AND DESIGN REPAIR
# Repair for slew and load also builds the buffer trees of scan_en, which
# reaches every scan flip-flop and record clock gate, and of scan_mode.
buffer_ports
# The margins are larger than at global route, where the routes come out
# longer than the placement estimate: with none here, the first repair on
# the global routes buffered 4,900 nets, and the second route overflowed
# across the record rows.
estimate_parasitics -placement
repair_design_with_scan_controls -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_SLEW_MARGIN)
global_connect

save_stage 4_global_place

# REPORTS
source $::env(FLOW_DIR)/checks.tcl
report_worst_slack -max > $reports/4_global_place_slack.rpt
report_tns >> $reports/4_global_place_slack.rpt
report_design_area >> $reports/4_global_place_slack.rpt
