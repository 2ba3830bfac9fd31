source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/8_eco.odb $::env(SDC_FUNC)
set reports $::env(FLOW_REPORTS)
set final $::env(FLOW_OUT)/final
set name $::env(DESIGN_NAME)

# PIN SHAPES
# place_pin centres a pin on its location, so clk_core, placed on the south
# die edge, reaches 0.14 um outside the die. Each pin box is moved inside the
# die and lengthened inward to its layer's least area; the route still meets
# the half of the pin that was inside.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 >= [$die xMin] && $y0 >= [$die yMin] && $x1 <= [$die xMax] && $y1 <= [$die yMax]} {
        continue
      }
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max(max($x1 - $x0, $y1 - $y0), int(ceil([$layer getArea] / double($width) / 5.0)) * 5)}]
      if {$y0 < [$die yMin]} {
        set box_new [list $x0 [$die yMin] $x1 [expr {[$die yMin] + $length}]]
      } elseif {$y1 > [$die yMax]} {
        set box_new [list $x0 [expr {[$die yMax] - $length}] $x1 [$die yMax]]
      } elseif {$x0 < [$die xMin]} {
        set box_new [list [$die xMin] $y0 [expr {[$die xMin] + $length}] $y1]
      } else {
        set box_new [list [expr {[$die xMax] - $length}] $y0 [$die xMax] $y1]
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$box_new
      puts "pin [$bterm getName] moved inside the die: $box_new"
    }
  }
}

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
