004 Insertion delay
===================

Run 003 missed the clk_core insertion delay by 0.48 ns at the slow corner.
We tried three changes to the tree structure, each judged on the placement
estimate after the tree against the settings of run 001 (3.32 to 3.83 ns on
this netlist).

=======================================================  ==========  =======
Change                                                   Latency     Buffers
=======================================================  ==========  =======
Run 001 settings (gates at the centre of the west)       3.32-3.83   2,069
Gates beside the clk_core pin, 12 um into the core       3.42-4.10   2,126
Gates 60 um into the core                                3.66-4.20   2,128
One clkbuf_16 per quarter of each record's flops         4.10-4.82   618
Skew bound 0.5 ns, or no non-default rule                3.32-3.83   2,069
Slew 0.35 and 0.45 ns, clusters of 30 and 50             3.28-4.22   2,067+
=======================================================  ==========  =======

Moving the gates to the pin did not shorten the longest path, since the
distance from the pin to the north-east macro is the same on either route.
The record leaf buffers were not kept as built. The tree builder put two more
levels between each record gate and its buffers, and padded the rest of the
tree to match. Ignoring sink insertion delays gave 1.9 ns to clk_fab and
5.0 ns to clk_core, which breaks every crossing.

The insertion delay stays open at 3.98 ns against 3.5 ns. The tree builder
uses 9 to 14 levels, padded with small buffers, where the distance (4.4 mm
from the pin to the far macro) needs about six. The next step is a trunk
built by script, with placed buffers to a set of taps and the tree builder
run only on the tap nets, with the branches balanced by hand.
