# Worst setup paths in mode func at the slow corner, on the final layout with
# the flow's extraction, or on a stage's global routes with their estimate.
source $::env(FLOW_DIR)/common.tcl
read_timing_views
set stage $::env(WORST_STAGE)
if {$stage eq "final"} {
  read_db $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).odb
} else {
  read_db $::env(FLOW_OUT)/$stage.odb
}
set ::clock_tree_built 1
read_constraints
if {$stage eq "final"} {
  read_spef $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).slow.spef
} else {
  set_layers
  estimate_parasitics -global_routing
}
report_checks -path_delay max -group_path_count $::env(WORST_COUNT) -endpoint_path_count 1 \
  -sort_by_slack -fields {input_pins fanout} -digits 3 -format full
