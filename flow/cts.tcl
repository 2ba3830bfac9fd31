source $::env(FLOW_DIR)/common.tcl
source $::env(FLOORPLAN_DATA)
load_stage $::env(FLOW_OUT)/5_detail_place.odb
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# CLOCK GATES
# The two divider gates stand side by side at the centre of the west region,
# where the clk_fab and clk_smp sinks are. The clk_core tree feeds them there
# and balances the divided trees to its own sinks, gate included. With the
# gates at the clk_core pin the tree came out 0.7 ns later.
set west_centre_x [expr {($fp_core_x + [lindex $fp_macro_field 0]) / 2}]
set west_centre_y [expr {$fp_core_y + $fp_core_height / 2}]
set offset -6.0
foreach name {u_clocks.u_gate_smp.u_cell u_clocks.u_gate_fab.u_cell} {
  if {[$block findInst $name] eq "NULL"} {
    error "no clock gate $name"
  }
  place_inst -name $name -location [list [expr {$west_centre_x + $offset}] $west_centre_y]
  set offset [expr {$offset + 12.0}]
}

# The scan clock mux sits beside the clk_ts pin, so the clk_ts tree stays in
# the south.
set ts_pin [$block findBTerm clk_ts]
set ts_mux u_clocks.u_mux_ts.u_cell
if {$ts_pin eq "NULL" || [$block findInst $ts_mux] eq "NULL"} {
  error "no clk_ts pin or scan clock mux"
}
set ts_pin_x [expr {[[$ts_pin getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
place_inst -name $ts_mux -location [list $ts_pin_x [expr {$fp_core_y + 8.0}]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach name [list u_clocks.u_gate_smp.u_cell u_clocks.u_gate_fab.u_cell $ts_mux] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "placed %s at %.2f %.2f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# TREE
# Without a skew bound the tree builder trades skew for slack on data paths,
# which would use up the 0.6 ns that each domain and every crossing may have.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR) \
  -max_slew $::env(CTS_MAX_SLEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# LEGALIZATION
detailed_placement
check_placement -verbose

save_stage 6_cts

# REPORTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/6_cts_latency.rpt
report_clock_skew -digits 3 >> $reports/6_cts_latency.rpt
report_worst_slack -max > $reports/6_cts_slack.rpt
report_worst_slack -min >> $reports/6_cts_slack.rpt
report_tns >> $reports/6_cts_slack.rpt
report_design_area >> $reports/6_cts_slack.rpt
