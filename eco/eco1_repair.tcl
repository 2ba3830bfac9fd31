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

proc repair_rounds {scratch prefix} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    extract_corners $scratch
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
      $round $setup $hold $slew $cap]
    report_corners ${prefix}_round$round.rpt
    if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0} {
      return
    }

    foreach inst [$block getInsts] {
      set before_master($inst) [[$inst getMaster] getName]
    }
    global_route -start_incremental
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
