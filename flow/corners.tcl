proc load_corners {database sdc} {
  define_corners slow fast
  foreach corner {slow fast} liberty [list $::env(LIB_SLOW) $::env(LIB_FAST)] {
    read_liberty -corner $corner $liberty
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
  read_db $database
  read_sdc $sdc
  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  set_layers
}

proc report_corners {file} {
  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  report_design_area >> $file
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -format end -group_path_count 2 -digits 3 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
