source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# Port delays count from the mean clock arrival at the port registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/6_cts.odb $::env(SDC_FUNC)
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

# CLOCK CELL SIZING
# The tree holds its slew aim only at the register pins, and its inner nets
# come out over the 0.5 ns limit once routed. Tree buffers and inverters whose
# net is over its bound at the slow corner are sized up a step at a time. Leaf
# drivers of size 1 and 2 get a tighter bound, since their slew grows most with
# the routed wire.
proc size_clock_cells {} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 5} {incr round} {
    set resized {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set worst 0.0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        if {[[$iterm getMTerm] getName] in {CLK clk0 clk1 GATE}} {
          incr sinks
        }
      }
      if {$driver eq ""} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv|bufbuf)_)([0-9]+)$} $master -> family size]} {
        continue
      }
      if {$sinks == 0} {
        set bound $::env(CTS_TREE_SLEW)
      } elseif {$size <= 2} {
        set bound $::env(CTS_WEAK_LEAF_SLEW)
      } else {
        set bound $::env(CTS_LEAF_SLEW)
      }
      if {$worst <= $bound} {
        continue
      }
      set larger ""
      foreach cell [get_lib_cells ${family}*] {
        if {[regexp "^${family}(\[0-9\]+)\$" [get_name $cell] -> step] && $step > $size
            && ($larger eq "" || $step < $larger)} {
          set larger $step
        }
      }
      if {$larger ne ""} {
        lappend resized [$driver getName] $family$larger
      }
    }
    foreach {name master} $resized {
      replace_cell $name $master
    }
    puts [format "clock cell sizing round %d: %d cells" $round [expr {[llength $resized] / 2}]]
    if {[llength $resized] == 0} {
      break
    }
  }
}

size_clock_cells

# DESIGN REPAIR
# Repair buffers change the loads of some leaf nets, so the clock cells are
# sized once more after it.
repair_design_with_scan_controls -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
size_clock_cells

# TIMING REPAIR
# REPAIR_SETUP_FLAGS (tools/tools.mk) can hold the router's own setup repair
# options for a level.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_SETUP_FLAGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
if {[reattach_displaced_sinks $::env(CTS_SINK_REACH)] > 0} {
  detailed_placement
  check_placement -verbose
}

save_stage 6_repair

# REPORTS
estimate_parasitics -placement
report_corners $reports/6_repair_slack.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
