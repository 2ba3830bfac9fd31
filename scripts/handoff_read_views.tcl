set handoff $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)

proc fail {message} {
  puts stderr "handoff_read: $message"
  exit 2
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $handoff/$name.lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  fail "$handoff/$name.lef holds no $name"
}

# TIMING VIEWS
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $handoff/${name}_$corner.lib
}

# WRAPPER
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${name}_wrapper

# Every signal pin of the abstract is a pin of the timing views.
set view_pins {}
foreach pin [get_lib_pins ${name}_slow/$name/*] {
  lappend view_pins [get_name $pin]
}
set missing 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $view_pins [$term getName]] < 0} {
    puts stderr "handoff_read: [$term getName] is in the abstract, not in the timing view"
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing pins of the abstract are missing from the timing view"
}

# PATHS THROUGH THE BLOCK
# The views carry the block's tree as clock tree path arcs, which the timer
# counts only for a propagated clock.
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_ts -period 100.0 [get_ports clk_ts]
set_propagated_clock [all_clocks]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^clk_(core|ts)$}]
set_input_delay -clock clk_core 0.0 [get_ports $inputs]
set_output_delay -clock clk_core 0.0 [all_outputs]
foreach corner {slow fast} {
  foreach {delay through} {max u_block/axis_tdata[0] min u_block/axis_tdata[0] max u_block/ing_sample[0] min u_block/ing_sample[0]} {
    set path_end [lindex [find_timing_paths -corner $corner -path_delay $delay -through [get_pins $through]] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      fail "no timed $delay path through $through at the $corner corner"
    }
    puts [format "handoff_read: %s %s through %s: arrival %.3f ns, slack %.3f ns" $corner $delay $through \
      [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end slack] * 1e9}]]
  }
}
report_checks -corner slow -path_delay max -through [get_pins u_block/axis_tdata[0]] -digits 3
puts "handoff_read: abstract with [llength [$master getMTerms]] pins and both timing views read"
