read_db $::env(NETLIST_DB)

# Taps and fill have no logic, so the netlist for equivalence leaves them out.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
  $::env(NETLIST_OUT)
