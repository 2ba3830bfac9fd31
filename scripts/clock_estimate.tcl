source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $::env(CLOCK_DB)

# ESTIMATE
# The wires of a stage that is not yet extracted are written as the router
# estimates them, from the placement or from the global routes. Both corners
# read the same file, since the estimate takes one resistance and capacitance
# a layer.
estimate_parasitics -$::env(CLOCK_ESTIMATE) -spef_file $::env(CLOCK_SPEF).part
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(CLOCK_NETLIST).part
file rename -force $::env(CLOCK_SPEF).part $::env(CLOCK_SPEF)
file rename -force $::env(CLOCK_NETLIST).part $::env(CLOCK_NETLIST)
