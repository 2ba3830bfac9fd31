create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_fab -period 26.666 [get_ports clk_fab]
set_input_delay 2.0 -clock clk_core [get_ports {even_free_count* odd_free_count*}]
set_input_delay 2.0 -clock clk_fab [get_ports {write_pending address* hreadyout hresp even_read_old* odd_read_old*}]
set_output_delay 2.0 -clock clk_fab [get_ports {even_read_new* odd_read_new*}]
