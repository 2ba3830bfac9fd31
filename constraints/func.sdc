# CLK_CORE
set core_period 13.333
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_FAB
# Created on the gate output, which passes one clk_core pulse in two, so the
# clock rises with clk_core and falls half a clk_core period later. The clock
# cells are found by their names under any prefix, because salida_agg64 holds
# the whole block as u_agg.
create_generated_clock -name clk_fab -source [get_ports clk_core] -edges {1 2 5} [get_pins *u_clocks.u_gate_fab.u_cell/GCLK]
set fab_period [expr {2 * $core_period}]
set_clock_uncertainty -setup 0.80 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# CLK_SMP
# As clk_fab, with one clk_core pulse in four.
create_generated_clock -name clk_smp -source [get_ports clk_core] -edges {1 2 9} [get_pins *u_clocks.u_gate_smp.u_cell/GCLK]
set smp_period [expr {4 * $core_period}]
set_clock_uncertainty -setup 1.60 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# CLK_TS
create_clock -name clk_ts -period 100.0 [get_ports clk_ts]
set_clock_uncertainty -setup 3.00 [get_clocks clk_ts]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ts]

# The three synchronous clocks are timed against each other on every edge.
# No path among them needs a multicycle or any other exception.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode keeps both scan controls low.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# The timer still finds clk_core at the clk_ts registers through the scan clock
# mux, although scan_mode holds it on clk_ts, so its scan input is cut here too.
set_disable_timing -from A1 -to X [get_cells *u_clocks.u_mux_ts.u_cell]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# They are held to the limit that the SRAM gives its other inputs instead.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# INGEST
set ingest [get_ports {ing_sample* ing_group* ing_valid*}]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max [expr {0.45 * $smp_period}] $ingest
set_input_delay {*}$outside -min 0.0 $ingest

# AXI4-STREAM
set stream_in [get_ports axis_tready]
set stream_out [get_ports {axis_tdata* axis_tvalid axis_tlast}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.55 * $core_period}] $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max [expr {0.55 * $core_period}] $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# AHB-LITE
set bus_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max [expr {0.40 * $fab_period}] $bus_in
set_input_delay {*}$outside -min 0.0 $bus_in
set_output_delay {*}$outside -max [expr {0.40 * $fab_period}] $bus_out
set_output_delay {*}$outside -min 0.0 $bus_out

# DIVIDER PHASE
# div_sync only loads the two divide counter flops beside the south pins, so
# the chip keeps half the period for its own path from the clock controller.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports div_sync]
set_input_delay {*}$outside -min 0.0 [get_ports div_sync]

# SCAN
# The chains carry no data here, but their ends keep the shift share of the
# period so that the first and last flop of each chain stay constrained.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# The clk_ts flops lead one chain, so in this mode scan_in reaches their scan
# inputs from clk_core. That path carries nothing while scan_en is 0, and
# clk_ts is unrelated to clk_core, so it takes the crossing bound instead of
# a clk_core to clk_ts setup check.
set_max_delay 13.3 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks clk_ts]
# No hold relation exists with an unrelated clock.
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks clk_ts]

# RESETS
# The zero delays only give the timer a start for the bounds below.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock clk_ts 0.0 [get_ports ts_rst_n]

# Both resets come from the chip reset controller, unrelated to our clocks, and
# feed only synchronizers. The bound lets a release reach every first stage
# within one clk_core period, whatever the clock tree adds.
set_max_delay 13.3 -ignore_clock_latency -from [get_ports {rst_n ts_rst_n}]
# No hold relation exists with an unrelated source.
set_false_path -hold -from [get_ports {rst_n ts_rst_n}]

# TIMESTAMP CROSSING
# The Gray count is the only path from clk_ts to clk_core. Its bits must reach
# the synchronizer within one clk_core period, far inside one clk_ts period, so
# at most one bit changes between two samples.
set_max_delay 13.3 -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_core]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]
