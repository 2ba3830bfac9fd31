source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).odb
read_spef $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).slow.spef

# ARRIVALS
# Each leaf's latest extracted arrival at its register and macro clock pins,
# at the slow corner in func, for the second pass of the clock tree.
set block [ord::get_db_block]
set target [open $::env(FLOW_OUT)/clock_arrivals.txt.part w]
set leaves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_leaf_* $name]} {
    continue
  }
  set latest ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk0 clk1}} {
      continue
    }
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e3} {
      error "clock arrivals: no arrival at [$iterm getName]"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "clock arrivals: leaf $name drives no clock pin"
  }
  puts $target [format "%s %.4f" $name $latest]
  incr leaves
}
close $target
file rename -force $::env(FLOW_OUT)/clock_arrivals.txt.part $::env(FLOW_OUT)/clock_arrivals.txt
puts "clock arrivals: $leaves leaves"
