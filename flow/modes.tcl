proc mode_names {} {
  set names {}
  foreach mode [get_modes] {
    lappend names [get_name $mode]
  }
  return $names
}

proc worst_hold {scene} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -scenes [get_scenes $scene]] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "" || ![string is double -strict $worst] || abs($worst) > 1e-6} {
    error "no hold path is timed in scene $scene"
  }
  return [format %.3f [expr {$worst * 1e9}]]
}

# SHIFT SCENE
# The timer keeps constraints by mode, and the first mode named takes over
# the constraints read at load and drops them. Func is therefore read again
# here, after the parasitics, which moves its port budgets to the routed
# arrivals as sign-off has them. Shift is timed in a scene of its own at the
# fast corner, from the fast SPEF when one is given and from the global
# routes otherwise.
proc time_shift {spef} {
  if {"shift" ni [mode_names]} {
    set_mode func
    read_sdc $::env(SDC_FUNC)
    source $::env(RC_FILE)
    read_sdc -mode shift $::env(SDC_SHIFT)
    define_scene shift_fast -mode shift -liberty [list $::env(LIB_FAST) $::env(SRAM_LIB)]
    set_mode func
  } else {
    read_sdc -mode shift $::env(SDC_SHIFT)
  }
  if {$spef ne ""} {
    read_spef -corner shift_fast $spef
  } else {
    estimate_parasitics -global_routing
  }
}

# No scene can be removed, so shift is left without its clock, which leaves
# the scene with nothing to time. The next call reads its constraints again.
proc stop_shift {} {
  set_mode shift
  delete_clock [get_clocks clk_core]
  set_mode func
  if {[llength [all_clocks]] < 2} {
    error "func lost its clocks on the way back from shift"
  }
}

proc repair_hold_in_shift {margin {spef ""}} {
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  time_shift $spef
  set before [worst_hold shift_fast]
  repair_timing -hold -hold_margin $margin
  set after [worst_hold shift_fast]
  set func_after [worst_hold fast]
  stop_shift
  puts "shift hold at the fast corner: $before ns before repair, $after ns after,\
    [expr {[llength [$block getInsts]] - $cells_before}] cells added, func $func_after ns"
}

proc report_hold_by_mode {file {spef ""}} {
  time_shift $spef
  set report [open $file w]
  puts $report [format "%-6s %-6s %10s" mode corner "hold (ns)"]
  foreach mode {func shift} scene {fast shift_fast} {
    puts $report [format "%-6s %-6s %10s" $mode fast [worst_hold $scene]]
  }
  close $report
  foreach scene {fast shift_fast} {
    report_checks -path_delay min -scenes [get_scenes $scene] -format end -group_path_count 5 \
      -digits 3 >> $file
  }
  stop_shift
}
