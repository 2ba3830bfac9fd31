# LIBRARIES
set_thread_count $::env(THREADS)

# The slow corner comes first, since the first library sets the units.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# Scan flip-flops are swapped in by the layout flow, so synthesis keeps to the
# plain flip-flops that have a scan twin in the kit.
set_dont_use [concat $::env(DONT_USE_CELLS) {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp*
  sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__edfxbp*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}]

# SOURCES
set json_file [open $::env(DESIGN_JSON)]
set design [read $json_file]
close $json_file

regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources {}
foreach {-> path} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources [file join $::env(DESIGN_ROOT) $path]
}

# Registers keep their source names and are neither joined nor dropped when
# constant from reset, so the layout and the RTL checks see the same flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top

# Clock gates and the clock mux stay as instantiated, the always-enabled gate
# of clk_core included. Each wrapper names its kit cell u_cell.
set wrapped_cells [get_cells -hierarchical *u_cell]
puts "synth: keeping [llength $wrapped_cells] wrapped clock cells"
set_dont_touch $wrapped_cells

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# A level that sets SYNTH_CORE_UNCERTAINTY builds clk_core for that setup
# uncertainty in place of the constraints' own, which leaves its paths the
# difference as margin for the layout. gatesyn keeps no margin of its own
# and otherwise meets its estimate of the layout with a few tenths to spare.
if {[info exists ::env(SYNTH_CORE_UNCERTAINTY)] && $::env(SYNTH_CORE_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -setup $::env(SYNTH_CORE_UNCERTAINTY) [get_clocks clk_core]
  puts "synth: clk_core built for $::env(SYNTH_CORE_UNCERTAINTY) ns of setup uncertainty"
}

# Registers that a level names in SYNTH_TIGHT_REGISTERS are built for
# SYNTH_TIGHT_DELAY ns from any start, since synthesis chains logic on their
# paths that its estimate counts without the slew buffers the layout adds.
if {[info exists ::env(SYNTH_TIGHT_REGISTERS)] && $::env(SYNTH_TIGHT_REGISTERS) ne ""} {
  set tight_registers [get_cells -hierarchical $::env(SYNTH_TIGHT_REGISTERS)]
  if {[llength $tight_registers] == 0} {
    error "synth: SYNTH_TIGHT_REGISTERS names no register"
  }
  set_max_delay $::env(SYNTH_TIGHT_DELAY) -to $tight_registers
  puts "synth: [llength $tight_registers] registers built for $::env(SYNTH_TIGHT_DELAY) ns"
}

# BUILD
synthesize -stages $::env(OUT_DIR)/stages
report_results
report_cell_usage -flat > $::env(OUT_DIR)/cells.rpt
report_design_area > $::env(OUT_DIR)/area.rpt
report_checks -path_count 5 > $::env(OUT_DIR)/timing.rpt
write_register_record -flat $::env(OUT_DIR)/registers.tsv
write_netlist -flat $::env(OUT_DIR)/$top.v
