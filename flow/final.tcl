source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/8_eco.odb $::env(SDC_FUNC)
set reports $::env(FLOW_REPORTS)
set final $::env(FLOW_OUT)/final
set name $::env(DESIGN_NAME)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $reports/9_antennas.rpt
drt::check_drc -output_file $reports/9_drc.rpt

# LAYOUT AND NETLIST
# The database and the DEF are written ahead of extraction, which drops the
# router's small patches.
file mkdir $final
write_db $final/$name.odb
write_def $final/$name.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $final/$name.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $final/$name.pg.v

# PARASITICS
foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $final/$name.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $final/$name.$corner.spef
}

# REPORTS
report_corners $reports/9_final_slack.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
