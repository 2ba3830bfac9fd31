set_thread_count $::env(NUM_CORES)

proc read_timing_views {} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB)
}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc set_layers {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc load_stage {database} {
  read_timing_views
  read_db $database
  read_constraints
  set_layers
}

proc save_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb
  write_def $::env(FLOW_OUT)/$name.def
}

# Both scan controls are constant under case analysis in either mode, and the
# repair skips nets that it sees as constant. Their case is lifted while the
# design is repaired, so that scan_mode and scan_en get buffer trees that meet
# the slew limit when they switch. Only stages timed in mode func call this,
# so the case goes back to 0.
proc repair_design_with_scan_controls {args} {
  set controls [get_ports {scan_mode scan_en}]
  unset_case_analysis $controls
  repair_design {*}$args
  set_case_analysis 0 $controls
}

# BLOCK PREFIX
# salida_agg64 holds the whole block as u_agg, so the scripts name the
# block's instances after the prefix under which the clk_fab gate stands.
proc block_prefix {} {
  if {[info exists ::block_prefix]} {
    return $::block_prefix
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)u_clocks\.u_gate_fab\.u_cell$} [$inst getName] -> prefix]} {
      set ::block_prefix $prefix
      return $prefix
    }
  }
  error "no clk_fab gate u_clocks.u_gate_fab.u_cell in the design"
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Timing repair sizes up registers, and one at a row end cut by the cell
# reach can then be legalized hundreds of um away from its leaf buffer (two
# drain registers moved 320 um). A register of a plain region that stands
# further than span um from its leaf is moved to the nearest leaf of the
# same region that drives fewer than CTS_LEAF_SINKS_MAX sinks: in one
# robustness copy the nearest leaf took 27 such registers, drove 51 and put
# its clock pins at 174 ps at the typical corner (run 030). Gated leaves
# keep their registers.
proc reattach_displaced_sinks {span} {
  set block [ord::get_db_block]
  # With CTS_REATTACH_FIELD=1 the field's leaves take part too: at 64
  # channels repair upsized two read registers of a full read channel, and
  # legalization put them 350 um from their leaf, in the east region.
  set regions {drain|west_[0-9]+}
  if {[info exists ::env(CTS_REATTACH_FIELD)] && $::env(CTS_REATTACH_FIELD)} {
    append regions {|field_[a-z]+}
  }
  set limit [micron $span]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_leaf_($regions)_\[0-9\]+\$" [$inst getName] -> region]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $inst $region $x $y]
    }
  }
  set moved 0
  array set load_count {}
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set load_count($inst) [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  }
  foreach leaf $leaves {
    lassign $leaf inst region leaf_x leaf_y
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $limit} {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $leaves {
        lassign $other other_inst other_region other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_region eq $region && $load_count($other_inst) < $::env(CTS_LEAF_SINKS_MAX)
            && ($best eq "" || $distance < $best_distance)} {
          set best $other_inst
          set best_distance $distance
        }
      }
      if {$best ne "" && $best ne $inst} {
        $iterm disconnect
        $iterm connect [[$best findITerm X] getNet]
        incr load_count($best)
        incr load_count($inst) -1
        incr moved
      }
    }
  }
  puts "clock tree: $moved displaced registers moved to the nearest leaf"

  # Registers that still stand further than span um from their leaf, since
  # no leaf of their region stands near them, get a leaf of their own beside
  # them, fed by the tap of the leaf that they leave, so that the level
  # count stays. In one robustness copy repair had moved pool read
  # registers 400 um north of every drain leaf, and their leaf's clock pins
  # came to 163 ps at the typical corner (run 030).
  set far {}
  foreach leaf $leaves {
    lassign $leaf inst region leaf_x leaf_y
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $limit} {
        lappend far [list $iterm $x $y $inst $region]
      }
    }
  }
  set added 0
  while {[llength $far] > 0} {
    lassign [lindex $far 0] - first_x first_y parent region
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y entry_parent
      if {$entry_parent eq $parent && [llength $group] < $::leaf_sinks_extra
          && abs($x - $first_x) + abs($y - $first_y) <= $limit} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set index 0
    while {[$block findInst clock_leaf_${region}_$index] ne "NULL"} {
      incr index
    }
    set name clock_leaf_${region}_$index
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$leaf findITerm X] connect $net
    [$leaf findITerm A] connect [[$parent findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    incr added
    puts "clock tree: $name for [llength $group] registers far from [$parent getName]"
  }
  if {$added > 0} {
    global_connect
  }
  return $added
}
set ::leaf_sinks_extra 24
