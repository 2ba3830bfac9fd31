# The half-cycle paths from each SRAM's read data to its read register, on
# the final layout at the slow corner with the flow's extraction. The SRAM
# has a typical view only, so these slacks are estimates.
source $::env(FLOW_DIR)/common.tcl
read_timing_views
read_db $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_constraints
read_spef $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).slow.spef

set macros [lsort -dictionary [lmap cell [get_cells -filter "ref_name==$::env(MACRO_NAME)" *] {get_full_name $cell}]]
if {[llength $macros] == 0} {
  error "macro paths: no $::env(MACRO_NAME) in the design"
}
foreach macro $macros {
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction==output"]
  set paths [find_timing_paths -from $outputs -group_path_count 1]
  if {[llength $paths] == 0} {
    error "macro paths: no timed path from $macro"
  }
  foreach path $paths {
    puts [format "macro path %-45s %7.3f ns to %s" $macro [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
