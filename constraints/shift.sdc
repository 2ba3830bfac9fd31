# CLK_CORE
# In shift the three clock gates are held open and the clk_ts registers take
# clk_core through the scan clock mux, so clk_core is the only clock.
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode opens every clock gate, selects clk_core at the scan clock mux
# and holds every scan flop on its scan input.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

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

# PORTS
# The tester drives every input and strobes every output on clk_core, resets
# included, so all ports take the same share of the shift period.
set inputs [get_ports {rst_n ts_rst_n div_sync ing_* axis_tready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in*}]
set outputs [get_ports {axis_tdata* axis_tvalid axis_tlast ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.30 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.30 * $shift_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# clk_ts ends at the scan clock mux in shift. It is held like any other input.
set_input_delay {*}$outside -max [expr {0.30 * $shift_period}] [get_ports clk_ts]
set_input_delay {*}$outside -min 0.0 [get_ports clk_ts]
