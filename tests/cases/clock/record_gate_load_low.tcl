# A gate load limit under any real net, so the clock report must fail.
source scripts/clock_limits.tcl
set limit(record_gate_load) 0.001
