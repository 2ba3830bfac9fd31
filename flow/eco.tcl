source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/routed_balance.tcl
set ::clock_tree_built 1
load_corners $::env(FLOW_OUT)/8_detail_route.odb $::env(SDC_FUNC)
set reports $::env(FLOW_REPORTS)
set scratch $::env(FLOW_OUT)/eco
file mkdir $scratch

# ROUNDS
# Each round extracts the routed wires at both corners, so that repair sees
# the slews and loads that sign-off will see rather than the placement
# estimate, buffers only the nets that still break a limit, and reroutes
# just the nets whose pins changed. A buffer that lands far along a long
# net can leave a miss of its own, hence three rounds: with two, the
# release floorplan kept six slews over the limit.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

# Clock drivers whose register or macro clock pins are over
# CTS_ROUTED_LEAF_SLEW at the slow corner, or whose leaf and clock gate
# inputs are over CTS_ROUTED_TAP_SLEW, and which have a faster step on the ladder. The
# sign-off extraction put two field leaves at 0.518 ns, over the 0.5 ns
# transition limit, where the flow's read 0.49, hence the tap bound.
set ladder {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

proc slow_clock_drivers {ladder} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    set worst_leaf 0.0
    foreach iterm [$net getITerms] {
      # A clock gate's CLK input is a pin of the tree, held to the tap bound
      # like a leaf input; the register bound had sized the record taps up
      # four steps, which made the records the earliest sinks (run 029).
      set load [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $load
      } elseif {[$load findITerm GCLK] eq "NULL" && [[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      } elseif {[string match clock_leaf_* [$load getName]] || [$load findITerm GCLK] ne "NULL"} {
        set worst_leaf [expr {max($worst_leaf, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
    if {$driver eq "" || ($worst <= $::env(CTS_ROUTED_LEAF_SLEW)
        && $worst_leaf <= $::env(CTS_ROUTED_TAP_SLEW))} {
      continue
    }
    set step [lsearch -exact $ladder [[$driver getMaster] getName]]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      lappend drivers $driver
    }
  }
  return $drivers
}

proc destroy_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A leaf that is already the largest clock buffer and still puts a register
# pin over CTS_ROUTED_LEAF_SLEW drives sinks spread too wide: in the
# o21ai_0_kept_out copy a record leaf drove ten registers over 681 um of
# wire and came to 155 ps at the typical corner, over the 150 ps limit
# (run 030). The farther half of its sinks, cut along the longer side of
# their box, gets a leaf of its own beside them, fed by the same net, so
# every sink keeps its level.
proc split_wide_leaves {} {
  set block [ord::get_db_block]
  set top sky130_fd_sc_hd__clkbuf_16
  set split {}
  foreach leaf [$block getInsts] {
    if {![string match clock_leaf_* [$leaf getName]] || [[$leaf getMaster] getName] ne $top} {
      continue
    }
    set sinks {}
    set worst 0.0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {$worst > $::env(CTS_ROUTED_LEAF_SLEW) && [llength $sinks] >= 2} {
      lappend split [list $leaf $sinks]
    }
  }
  foreach entry $split {
    lassign $entry leaf sinks
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # The half whose middle stands further from the leaf moves.
    set low_mid [lindex [lindex $low [expr {[llength $low] / 2}]] $axis]
    set high_mid [lindex [lindex $high [expr {[llength $high] / 2}]] $axis]
    set here [expr {$axis == 1 ? $leaf_x : $leaf_y}]
    set moving [expr {abs($low_mid - $here) > abs($high_mid - $here) ? $low : $high}]
    set index 0
    while {[$block findInst [$leaf getName]_split_$index] ne "NULL"} {
      incr index
    }
    set name [$leaf getName]_split_$index
    set new [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$new findITerm X] connect $net
    [$new findITerm A] connect [[$leaf findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach sink $moving {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $new setLocation [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]
    $new setPlacementStatus PLACED
    destroy_wires $leaf
    puts "eco: $name takes [llength $moving] of the [llength $sinks] sinks of [$leaf getName]"
  }
  if {[llength $split] > 0} {
    global_connect
  }
  return [llength $split]
}

# Nets of the worst path to every endpoint within the given slack.
proc critical_nets {slack} {
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 100000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc step_up {inst ladder} {
  set step [lsearch -exact $ladder [[$inst getMaster] getName]]
  puts "eco: [$inst getName] [lindex $ladder $step] to [lindex $ladder [expr {$step + 1}]] for slew"
  replace_cell [$inst getName] [lindex $ladder [expr {$step + 1}]]
}

for {set round 1} {$round <= 3} {incr round} {
  foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $scratch/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $scratch/$corner.spef
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/8_eco_round$round.rpt

  global_route -start_incremental

  # and2_0 beside o21ai_0 leaves an npc.2 notch. Each is swapped for the
  # and2_1 of the same size, and its nets are routed again. Keeping the cell
  # out of synthesis instead redrew the clock tree (runs 011 and 013).
  if {$round == 1} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} {
        continue
      }
      replace_cell [$inst getName] sky130_fd_sc_hd__and2_1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      incr swapped
    }
    puts "eco: $swapped and2_0 swapped for and2_1"
  }

  # Leaf drivers over the clock bounds are sized up a step of the clock
  # tree's ladder, which keeps the pins within 140 ps at the typical corner.
  # The placement estimate misses the leaves that routing lengthens.
  split_wide_leaves
  set leaves 0
  foreach driver [slow_clock_drivers $ladder] {
    step_up $driver $ladder
    incr leaves
  }
  puts "eco round $round: $leaves clock leaf drivers sized up"

  # The tree is balanced again on the extracted arrivals in every round,
  # after the clock drivers have been sized up for slew, which makes their
  # branches earlier (flow/routed_balance.tcl). The nets of the cells that
  # it steps are routed again.
  foreach inst [routed_balance $::env(CTS_ROUTED_SKEW_AIM) $::env(CTS_ROUTED_GUARD)] {
    destroy_wires $inst
  }

  # SETUP KEPT
  # Design repair buffers and sizes by slew and load alone. With a 20%
  # margin it rebuffered nets inside the increment chains of the status
  # counters, each within the 0.5 ns limit but over 0.4 ns, and took 1.9 ns
  # from DROP_WORDS (run 029), so it now keeps ECO_SLEW_MARGIN. Endpoints
  # that the round takes below the worst setup slack it started from, up to
  # ECO_SETUP_KEEP, are repaired back to it. The repairs of the round leave
  # the clock cells as the balance set them.
  set clock_cells [get_cells -quiet {clock_* *u_cell*}]
  set_dont_touch $clock_cells
  set setup_start [expr {min([sta::worst_slack -max], $::env(ECO_SETUP_KEEP))}]
  # That keeps only the worst endpoint. The nets of paths within
  # ECO_SETUP_KEEP of failing therefore keep only ECO_KEPT_SLEW_MARGIN,
  # about what sign-off's extraction adds to the flow's slews (0.518
  # against 0.49 ns). In the pin_y_50nm copy another endpoint had set the
  # worst slack below 0, and the full margin's buffers took DROP_SAMPLES
  # from +0.74 to -0.03 ns in the first round and the routes of their nets
  # 0.63 ns more, down to -2.1 ns by the third round (run 036). A level
  # without ECO_KEPT_SLEW_MARGIN repairs every net to the full margin.
  set kept_margin [expr {[info exists ::env(ECO_KEPT_SLEW_MARGIN)] ? $::env(ECO_KEPT_SLEW_MARGIN) : ""}]
  set kept_nets {}
  if {$kept_margin ne ""} {
    set kept_nets [critical_nets $::env(ECO_SETUP_KEEP)]
    set_dont_touch $kept_nets
  }
  repair_design_with_scan_controls -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  if {$kept_margin ne ""} {
    unset_dont_touch $kept_nets
    repair_design_with_scan_controls -slew_margin $kept_margin -cap_margin $kept_margin
    puts "eco round $round: [llength $kept_nets] nets of paths within $::env(ECO_SETUP_KEEP) ns\
      repaired to a $kept_margin% margin"
  }
  set setup_after [sta::worst_slack -max]
  if {$setup_after < $setup_start} {
    repair_timing -setup -setup_margin $setup_start
  }
  puts [format "eco round %d: setup %.3f ns before design repair, %.3f after, %.3f after setup repair" \
    $round $setup_start $setup_after [sta::worst_slack -max]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # HOLD IN SHIFT
  repair_hold_in_shift $::env(ECO_HOLD_MARGIN) $scratch/fast.spef
  report_hold_by_mode $reports/8_eco_hold_round$round.rpt $scratch/fast.spef
  unset_dont_touch $clock_cells

  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $reports/8_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# LAST SLEWS
# A buffer of the last round can still be over its slew limit once its
# input net is routed, where that net takes a detour. Its driver then takes
# the next drive strength of its own function, and only its nets are
# routed again, so that no new net is made. Clock drivers are held to the
# bounds of the rounds once more, since a tap of the field stepped up in
# the third round came out at 0.53 ns once rerouted. Rerouting can move a
# neighbour onto a detour (a 500 um net took 1,122 um), so the pass repeats
# until the extraction shows no miss that a larger driver could mend.

set settled 0
for {set pass 1} {$pass <= 4} {incr pass} {
  foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $scratch/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $scratch/$corner.spef
  }
  report_check_types -max_slew -violators > $reports/8_eco_last$pass.rpt
  set report [open $reports/8_eco_last$pass.rpt]
  set drivers {}
  while {[gets $report line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $driver instance]]]
      if {$inst ne "NULL" && $inst ni $drivers && ![string match clock_* [$inst getName]]} {
        lappend drivers $inst
      }
    }
  }
  close $report

  set sized 0
  set unsized 0
  set clock_drivers [slow_clock_drivers $ladder]
  global_route -start_incremental
  foreach inst $clock_drivers {
    step_up $inst $ladder
    destroy_wires $inst
  }
  # Clock cells that rerouting has put after the late end take the faster
  # step that brings them back, so that the check below holds.
  set late [rb_late_end]
  foreach inst [rb_overshoots $late 0.0] {
    set first [[$inst getMaster] getName]
    if {[rb_speed_up $inst $late]} {
      puts "eco: [$inst getName] $first to [[$inst getMaster] getName] after the late end"
      destroy_wires $inst
      lappend clock_drivers $inst
    }
  }
  foreach inst $drivers {
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [[$inst getMaster] getName] -> function strength]} {
      incr unsized
      continue
    }
    set larger 0
    foreach next {2 4 6 8 12 16} {
      if {$next > $strength && [[ord::get_db] findMaster ${function}_$next] ne "NULL"} {
        replace_cell [$inst getName] ${function}_$next
        destroy_wires $inst
        incr sized
        set larger 1
        break
      }
    }
    if {!$larger} {
      # A driver at its largest size whose one load is a buffer that
      # legalization put away from it gets the buffer beside it: on the
      # release floorplan of run 029 an a2111oi_4 drove 64 um to its repair
      # buffer and came to 0.58 ns.
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set loads {}
      if {$output ne "" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
          }
        }
      }
      set load [lindex $loads 0]
      if {[llength $loads] == 1 && [regexp {__(clk)?buf_\d+$} [[$load getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lassign [$load getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) > [micron 10]} {
          $load setLocation $x $y
          $load setPlacementStatus PLACED
          destroy_wires $load
          incr sized
          puts "eco: [$load getName] moved beside [$inst getName]"
          continue
        }
      }
      incr unsized
    }
  }
  # A miss whose driver has no larger size (a repair buffer's input net
  # driven by an a2111oi_4 came to 0.549 ns on the release floorplan of run
  # 029) goes back to design repair, with setup kept as in the rounds.
  set repaired 0
  if {$unsized > 0} {
    set clock_cells [get_cells -quiet {clock_* *u_cell*}]
    set_dont_touch $clock_cells
    set setup_start [expr {min([sta::worst_slack -max], $::env(ECO_SETUP_KEEP))}]
    set cells_before [llength [[ord::get_db_block] getInsts]]
    repair_design_with_scan_controls -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    if {[sta::worst_slack -max] < $setup_start} {
      repair_timing -setup -setup_margin $setup_start
    }
    unset_dont_touch $clock_cells
    set repaired [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before + 1}]
  }
  puts "eco last pass $pass: [llength $clock_drivers] clock drivers and $sized drivers of slew misses\
    sized up, $unsized misses without a larger driver"
  if {[llength $clock_drivers] + $sized + $repaired == 0} {
    global_route -end_incremental
    set settled 1
    break
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $reports/8_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# BALANCE CHECK
# On the last extraction, no clock cell that could be faster may end after
# the late end (flow/routed_balance.tcl).
if {!$settled} {
  foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $scratch/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $scratch/$corner.spef
  }
}
check_routed_balance 0.0

check_antennas -report_file $reports/8_eco_antennas.rpt

save_stage 8_eco
