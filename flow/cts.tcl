source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOORPLAN_DATA)
load_stage $::env(FLOW_OUT)/5_detail_place.odb
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_cells {}
set ::trunk_nets {}
set ::tap_nets {}

# ROOT CELLS
# The divider gates and the clk_core root buffer stand at the clk_core pin,
# and the scan clock mux at the clk_ts pin, so every tree starts at the south
# edge and no clock runs to the west region first.
set core_pin [$block findBTerm clk_core]
set ts_pin [$block findBTerm clk_ts]
set ts_mux [$block findInst u_clocks.u_mux_ts.u_cell]
set fab_gate [$block findInst u_clocks.u_gate_fab.u_cell]
set smp_gate [$block findInst u_clocks.u_gate_smp.u_cell]
if {"NULL" in [list $core_pin $ts_pin $ts_mux $fab_gate $smp_gate]} {
  error "clock pins, divider gates or scan clock mux not found"
}
set core_x [expr {[[$core_pin getBBox] xMin] / double($dbu)}]
set ts_x [expr {[[$ts_pin getBBox] xMin] / double($dbu)}]
set root_y [expr {$fp_core_y + 8.0}]
place_inst -name [$smp_gate getName] -location [list [expr {$core_x - 14.0}] [expr {$root_y + 8.0}]]
place_inst -name [$fab_gate getName] -location [list [expr {$core_x + 14.0}] [expr {$root_y + 8.0}]]
place_inst -name [$ts_mux getName] -location [list $ts_x $root_y]

# CLK_CORE
set port_net [$core_pin getNet]
set kept [list [$smp_gate findITerm CLK] [$fab_gate findITerm CLK] [$ts_mux findITerm A1]]
set core_sinks {}
foreach iterm [clock_sinks $port_net] {
  if {$iterm ni $kept} {
    lappend core_sinks $iterm
  }
}
set core_root [add_clock_buffer clock_core_root $::env(CTS_TRUNK_CELL) $core_x $root_y $port_net]
lappend ::trunk_nets $core_root
set taps [build_clock_tree clock_core $core_root $core_x $root_y $core_sinks]
puts [format "clk_core: %d sinks, %d taps" [llength $core_sinks] $taps]

# DIVIDED CLOCKS AND CLK_TS
foreach driver [list $fab_gate $smp_gate $ts_mux] prefix {clock_fab clock_smp clock_ts} {
  set net [output_net $driver]
  set sinks [clock_sinks $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lassign [pin_point $iterm] x y
    }
  }
  set root [add_clock_buffer ${prefix}_root $::env(CTS_TRUNK_CELL) $x [expr {$y + 8.0}] $net]
  lappend ::trunk_nets $root
  set taps [build_clock_tree $prefix $root $x [expr {$y + 8.0}] $sinks]
  puts [format "%s: %d sinks, %d taps" $prefix [llength $sinks] $taps]
}

# RULES
# Trunk wires take twice the width and spacing on met3 and met4, which halves
# their resistance and most of their coupling.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [concat $::clock_cells [list $fab_gate $smp_gate $ts_mux]] {
  $inst setPlacementStatus FIRM
}
puts [format "clock cells: %d, trunk nets %d, taps %d" [llength $::clock_cells] [llength $::trunk_nets] \
  [llength $::tap_nets]]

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
