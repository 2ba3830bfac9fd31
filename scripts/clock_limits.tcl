set limit(skew) 0.6
set limit(insertion,clk_core) 3.5
set limit(insertion,clk_fab) 4.0
set limit(insertion,clk_smp) 4.0
set limit(crossing) 0.6
set limit(record_gate_load) 0.075
