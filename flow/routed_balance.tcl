# ROUTED BALANCE
# The tree is balanced at the tree stage on the placement estimate, which
# puts some branches 0.10 to 0.18 ns off their routed arrivals: the field
# leaves of the SRAM clock pins come earlier, the divider branches and the
# delay-cell leaves later. Once the design is routed and extracted, the
# cells of the tree are stepped on the same ladder again, by the arrivals
# at the register and macro clock pins at the slow corner in func:
#
# - The late end is the latest arrival below the leaves that are already
#   at the fastest step, which no size below the region drivers makes
#   earlier. A leaf or tap that ends later than that and could take a faster
#   step takes it (the overshoot of the estimate balance).
# - The early branches get their delay at the tap level: a tap whose
#   earliest sink is more than CTS_ROUTED_SKEW_AIM before the late end
#   takes slower steps while every sink below it stays before the late end,
#   its leaf inputs within CTS_ROUTED_TAP_SLEW and the register pins within
#   CTS_ROUTED_LEAF_SLEW, less a tenth of each. The single-load drivers of the divider branches
#   count as taps, since in shift their registers are clk_core sinks like
#   any other. A leaf whose tap can't move takes slower steps on the same
#   terms.
#
# The clk_ts branch below the scan clock mux keeps its sizes: in func its
# registers are on clk_ts. In shift they take clk_core through the mux, and
# the single-load driver of the mux's clk_core input moves them into the
# window. Clock gates keep the size that the RTL gives them.

set ::routed_ladder {}
foreach step {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2
  clkdlybuf4s50_2} {
  lappend ::routed_ladder sky130_fd_sc_hd__$step
}

# A slowed cell keeps a tenth of each slew bound in hand: a leaf slowed to
# the bound itself came out over it once its nets were routed again, and the
# ECO's clock sizing then stepped it back past its first size.
set ::rb_share 0.9
set ::rb_ts_guard 0.05

proc rb_step {inst} {
  return [lsearch -exact $::routed_ladder [[$inst getMaster] getName]]
}

proc rb_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

# Register and macro clock pins below a clock cell, through clock buffers
# and clock gates.
proc rb_sinks_below {inst} {
  set pins {}
  set output [rb_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $pins
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set child [$iterm getInst]
    set name [$child getName]
    if {[$child findITerm GCLK] ne "NULL" || [string match clock_* $name]} {
      lappend pins {*}[rb_sinks_below $child]
    } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc rb_window {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || ![string is double -strict $time] || abs($time) > 1e3} {
      error "routed balance: no clock arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return [list $earliest $latest]
}

proc rb_ts_window {pins} {
  set mux [block_prefix]u_clocks.u_mux_ts.u_cell
  set offset [expr {[get_property [get_pins $mux/A1] arrival_max_rise]
    - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  return [lmap time [rb_window $pins] {expr {$time + $offset}}]
}

proc rb_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The input pins on a cell's output net.
proc rb_load_pins {inst} {
  set pins {}
  foreach iterm [[[rb_output $inst] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# The tree's buffers by kind, without the clk_ts branch and the trunk.
proc rb_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && ![string match *_ts_* $name] && [rb_step $inst] >= 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# The latest sink below the leaves at the fastest step.
proc rb_late_end {} {
  set late ""
  foreach leaf [rb_cells clock_leaf_*] {
    if {[rb_step $leaf] == 0} {
      set window [rb_window [rb_sinks_below $leaf]]
      if {$late eq "" || [lindex $window 1] > $late} {
        set late [lindex $window 1]
      }
    }
  }
  if {$late eq ""} {
    error "routed balance: no leaf at the fastest step"
  }
  return $late
}

# Cells that could take a faster step and have a sink after the late end.
proc rb_overshoots {late tolerance} {
  set late_cells {}
  foreach inst [concat [rb_cells clock_leaf_*] [rb_cells clock_tap_*]] {
    if {[rb_step $inst] > 0 && [lindex [rb_window [rb_sinks_below $inst]] 1] > $late + $tolerance} {
      lappend late_cells $inst
    }
  }
  return $late_cells
}

proc rb_replace {inst step} {
  if {![info exists ::rb_first([$inst getName])]} {
    set ::rb_first([$inst getName]) [[$inst getMaster] getName]
  }
  replace_cell [$inst getName] [lindex $::routed_ladder $step]
  lappend ::rb_changed $inst
}

# The steps of the ladder are not in order of delay for every load: a
# clkdlybuf4s18_2 came out 0.03 ns earlier than a clkdlybuf4s15_2 on a
# record leaf. Each cell therefore tries every step on the side asked for
# and keeps the one that fits best, rather than stopping at the first that
# fails.
#
# Slower steps for one cell: of the steps that keep every sink before the
# late bound and every slew within its share, the one that puts the
# earliest sink at the early aim with the least delay, or else the latest.
# Returns 1 if the cell changed.
proc rb_slow_down {inst early late leaf_pins sinks} {
  set start [rb_step $inst]
  set window [rb_window $sinks]
  if {[lindex $window 0] >= $early} {
    return 0
  }
  set sink_bound [expr {max($::rb_share * $::env(CTS_ROUTED_LEAF_SLEW), [rb_worst_slew $sinks])}]
  set load_bound [expr {$::rb_share * $::env(CTS_ROUTED_TAP_SLEW)}]
  set best $start
  set best_early [lindex $window 0]
  for {set step [expr {$start + 1}]} {$step < [llength $::routed_ladder]} {incr step} {
    rb_replace $inst $step
    lassign [rb_window $sinks] trial_early trial_late
    if {$trial_late > $late || [rb_worst_slew $leaf_pins] > $load_bound
        || [rb_worst_slew $sinks] > $sink_bound} {
      continue
    }
    if {($best_early < $early && $trial_early > $best_early)
        || ($trial_early >= $early && $trial_early < $best_early)} {
      set best $step
      set best_early $trial_early
    }
  }
  rb_replace $inst $best
  return [expr {$best != $start}]
}

# Faster steps for one cell with a sink after the late end: of the steps that
# bring every sink back before it, the one that keeps the latest sink latest,
# or else the fastest. Returns 1 if the cell changed.
proc rb_speed_up {inst late} {
  set start [rb_step $inst]
  set sinks [rb_sinks_below $inst]
  set best 0
  set best_late ""
  for {set step 0} {$step < $start} {incr step} {
    rb_replace $inst $step
    set trial_late [lindex [rb_window $sinks] 1]
    if {$trial_late <= $late && ($best_late eq "" || $trial_late > $best_late)} {
      set best $step
      set best_late $trial_late
    }
  }
  rb_replace $inst $best
  return [expr {$best != $start}]
}

proc routed_balance {aim guard} {
  set ::rb_changed {}
  array unset ::rb_first
  set sinks_all {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_root* [$inst getName]]} {
      lappend sinks_all {*}[rb_sinks_below $inst]
    }
  }
  lassign [rb_window $sinks_all] first_early first_late

  # LATE END
  set late [rb_late_end]
  # Leaves first, and a tap only if its leaves could not bring it back.
  set faster 0
  foreach inst [rb_overshoots $late 0.0] {
    if {[lindex [rb_window [rb_sinks_below $inst]] 1] > $late} {
      incr faster [rb_speed_up $inst $late]
    }
  }
  set late [rb_late_end]

  # EARLY BRANCHES
  # Taps first, the earliest first, then the single-load divider drivers and
  # then leaves. The drivers of the regions in CTS_ROUTED_DRIVERS go ahead of
  # the taps. The field's read registers near the pin hang on leaves that no
  # slower step keeps within the leaf bound, under taps that also drive later
  # leaves, so their delay has to come from the driver of one or two taps.
  set early [expr {$late - $aim}]
  set bound [expr {$late - $guard}]
  set levels [list [concat [rb_cells clock_tap_*] [rb_cells clock_region_registers] \
    [rb_cells clock_region_ingest]]]
  if {[info exists ::env(CTS_ROUTED_DRIVERS)]} {
    set drivers {}
    foreach region $::env(CTS_ROUTED_DRIVERS) {
      lappend drivers {*}[rb_cells clock_region_${region}_*]
    }
    set levels [linsert $levels 0 $drivers]
  }
  set cells 0
  foreach level $levels {
    set candidates {}
    foreach inst $level {
      set sinks [rb_sinks_below $inst]
      if {[llength $sinks] > 0} {
        lappend candidates [list $inst [lindex [rb_window $sinks] 0] $sinks]
      }
    }
    foreach entry [lsort -real -index 1 $candidates] {
      lassign $entry inst - sinks
      incr cells [rb_slow_down $inst $early $bound [rb_load_pins $inst] $sinks]
    }
  }
  # The clk_ts registers take clk_core at the scan clock mux's A1 in shift,
  # which func leaves untimed: their shift arrivals are their func arrivals
  # moved by the difference between A1 and A0. The single-load driver of A1
  # takes the slower step that brings them into the window. The mux passes
  # the slower A1 edge later than that difference says (0.037 ns on the
  # release build in the shift clock report), so this branch keeps
  # rb_ts_guard more before the late end.
  set mux [[ord::get_db_block] findInst [block_prefix]u_clocks.u_mux_ts.u_cell]
  set ts_driver [[ord::get_db_block] findInst clock_region_ts]
  if {$mux ne "NULL" && $ts_driver ne "NULL" && [rb_step $ts_driver] >= 0} {
    set ts_sinks [rb_sinks_below $mux]
    set start [rb_step $ts_driver]
    set best $start
    set best_early [lindex [rb_ts_window $ts_sinks] 0]
    if {$best_early < $early} {
      for {set step [expr {$start + 1}]} {$step < [llength $::routed_ladder]} {incr step} {
        rb_replace $ts_driver $step
        lassign [rb_ts_window $ts_sinks] trial_early trial_late
        if {$trial_late > $bound - $::rb_ts_guard
            || [rb_worst_slew [rb_load_pins $ts_driver]] > $::rb_share * $::env(CTS_ROUTED_TAP_SLEW)} {
          continue
        }
        if {($best_early < $early && $trial_early > $best_early)
            || ($trial_early >= $early && $trial_early < $best_early)} {
          set best $step
          set best_early $trial_early
        }
      }
      rb_replace $ts_driver $best
    }
    puts [format "routed balance: clk_ts registers in shift %.3f to %.3f ns" {*}[rb_ts_window $ts_sinks]]
  }

  set leaves 0
  foreach inst [rb_cells clock_leaf_*] {
    set sinks [rb_sinks_below $inst]
    if {[llength $sinks] > 0 && [rb_slow_down $inst $early $bound $sinks $sinks] > 0} {
      incr leaves
    }
  }
  lassign [rb_window $sinks_all] last_early last_late
  puts [format "routed balance: late end %.3f ns, early aim %.3f ns; %d cells faster, %d taps and\
    drivers slower, %d leaves slower; sinks %.3f to %.3f ns before, %.3f to %.3f ns after" \
    $late $early $faster $cells $leaves $first_early $first_late $last_early $last_late]
  set changed {}
  foreach inst [lsort -unique $::rb_changed] {
    set master [[$inst getMaster] getName]
    if {$master ne $::rb_first([$inst getName])} {
      puts "routed balance: [$inst getName] $::rb_first([$inst getName]) to $master"
      lappend changed $inst
    }
  }
  return $changed
}

# No leaf or tap that a faster step would make earlier may end after the
# late end. The check reads the timing at hand and stops the stage on any.
proc check_routed_balance {tolerance {late ""}} {
  if {$late eq ""} {
    set late [rb_late_end]
  }
  set late_cells [rb_overshoots $late $tolerance]
  foreach inst $late_cells {
    puts [format "routed balance check: %s (%s) ends at %.3f ns, after the late end %.3f ns" \
      [$inst getName] [[$inst getMaster] getName] [lindex [rb_window [rb_sinks_below $inst]] 1] $late]
  }
  if {[llength $late_cells] > 0} {
    error "routed balance check: [llength $late_cells] clock cells end after the late end [format %.3f $late] ns"
  }
  puts [format "routed balance check: no clock cell after the late end %.3f ns" $late]
}
