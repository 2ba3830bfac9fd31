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

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
