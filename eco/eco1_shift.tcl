source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_DIR)/eco1_repair.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_OUT)/eco1_func.odb $::env(SDC_SHIFT)
set out $::env(ECO_OUT)
set reports $out/reports
set scratch $out/scratch
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)

# REPAIR IN SHIFT
# The new scan links are timed on the shift constraints, where every clock
# gate is open and the chains cross clocks.
repair_rounds $scratch $reports/eco1_shift
check_antennas -report_file $reports/eco1_antennas.rpt

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco1_drc.rpt

# LAYOUT AND NETLIST
set final $out/final
set name $::env(DESIGN_NAME)
file mkdir $final
write_db $final/$name.odb
write_def $final/$name.def
write_verilog -remove_cells [concat $fill_masters $::env(TAP_CELL)] $final/$name.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $final/$name.pg.v

# PARASITICS
foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $final/$name.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $final/$name.$corner.spef
}

# REPORTS
report_corners $reports/eco1_final_shift_slack.rpt
puts "shift:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
