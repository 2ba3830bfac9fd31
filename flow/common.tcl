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

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
