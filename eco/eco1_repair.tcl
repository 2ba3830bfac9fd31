# REPAIR ROUNDS
# Each round extracts the routed wires at both corners, repairs what is over
# a limit or short of slack in the loaded mode, and routes again the nets
# whose pins changed. Only the new and the resized cells move.
proc extract_corners {folder} {
  foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/$corner.spef
  }
}

proc route_changed {nets} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_OUT)/reports/eco1_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# CLOCK LEAVES
# The leaves that carry new flip-flops are sized up a step where a register
# clock pin is over CTS_ROUTED_LEAF_SLEW at the slow corner, as the
# post-route ECO of the flow does, so that the pins stay within the clock
# slew limit at the typical corner. The tree itself is not redrawn.
proc new_flop_leaves {} {
  source $::env(ECO_CELLS)
  set block [ord::get_db_block]
  set leaves {}
  foreach cell $eco_cells {
    lassign $cell name master
    if {![regexp {__df} $master]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco: new flip-flop $name not found"
    }
    lappend leaves [[$inst findITerm CLK] getNet]
  }
  return [lsort -unique $leaves]
}

proc slow_leaves {leaves} {
  set slow {}
  foreach net $leaves {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
    if {$worst > $::env(CTS_ROUTED_LEAF_SLEW)} {
      lappend slow $net
    }
  }
  return $slow
}

proc size_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:clk)?buf_)([0-9]+)$} $master -> family size]} {
    error "eco: leaf [$net getName] is driven by $master"
  }
  set larger ""
  foreach cell [get_lib_cells ${family}*] {
    if {[regexp "^${family}(\[0-9\]+)\$" [get_name $cell] -> step] && $step > $size
        && ($larger eq "" || $step < $larger)} {
      set larger $step
    }
  }
  if {$larger eq ""} {
    error "eco: leaf driver [$driver getName] is at its largest size"
  }
  replace_cell [$driver getName] $family$larger
  puts "eco: leaf driver [$driver getName] of [$net getName] sized from $master to $family$larger"
}

proc repair_rounds {scratch prefix} {
  set block [ord::get_db_block]
  set leaves [new_flop_leaves]
  for {set round 1} {$round <= 2} {incr round} {
    extract_corners $scratch
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set slow [slow_leaves $leaves]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d slow leaves" \
      $round $setup $hold $slew $cap [llength $slow]]
    report_corners ${prefix}_round$round.rpt
    if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0 && [llength $slow] == 0} {
      return
    }

    foreach inst [$block getInsts] {
      set before_master($inst) [[$inst getMaster] getName]
    }
    global_route -start_incremental
    foreach net $slow {
      size_leaf $net
    }
    if {$slew > 0 || $cap > 0} {
      repair_design_with_scan_controls -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
    if {$hold < 0} {
      repair_timing -hold -hold_margin 0
    }
    if {$setup < 0} {
      repair_timing -setup
    }
    set changed {}
    foreach inst [$block getInsts] {
      if {![info exists before_master($inst)] || $before_master($inst) ne [[$inst getMaster] getName]} {
        lappend changed $inst
        set is_changed($inst) 1
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[info exists is_changed($inst)] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    puts "eco round $round: [llength $changed] cells added or resized, [llength [lsort -unique $nets]] nets routed again"
    route_changed $nets
  }
  extract_corners $scratch
  report_corners ${prefix}_round3.rpt
}
