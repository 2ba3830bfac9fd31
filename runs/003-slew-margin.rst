003 Slew and load margins
=========================

Run 002 left 14 pins at the 0.5 ns slew limit after extraction. Design
repair after the tree and after global routing now keeps 20% under the slew
and capacitance limits. The design had also been synthesized again since
run 002, so the figures below rest on a slightly smaller netlist.

=====================================  =========  =========
Figure                                 Run 002    Run 003
=====================================  =========  =========
Slew violations (slow, extracted)      14         0
clk_core setup slack (slow)            +1.48 ns   +1.05 ns
Hold slack, func (fast)                +0.063 ns  +0.090 ns
Hold slack, shift (fast)               not run    +0.053 ns
Global-route edges over capacity       611        274
Router violations, check_drc           0, 0       0, 0
Design area                            3.055 mm2  3.018 mm2
=====================================  =========  =========

The clock measurement on the routed and extracted design:

======  =========  ==========================  =========  =========
Corner  Mode       Figure                      Value      Limit
======  =========  ==========================  =========  =========
slow    func       clk_core insertion          3.980 ns   3.5 ns
slow    func       clk_fab insertion           3.719 ns   4.0 ns
slow    func       clk_smp insertion           3.580 ns   4.0 ns
slow    func       clk_core skew               0.562 ns   0.6 ns
slow    func       worst crossing              0.356 ns   0.6 ns
fast    func       clk_core insertion          1.445 ns   3.5 ns
fast    func       worst crossing              0.136 ns   0.6 ns
======  =========  ==========================  =========  =========

Shift mode gives the same figures as clk_core in func, over all 14,714
sinks, because the clk_ts flops reach the same latency through the scan
clock mux. The clk_core insertion delay at the slow corner is the one
figure over its limit. Sign-off itself was not run on this layout.
