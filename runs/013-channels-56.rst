013 56 channels
===============

The first layout of the 56-channel RTL (commit bb70c38) on the floorplan
of run 012. The flow ran from synthesis to GDS in about three minutes at
8 threads, with no router violation.

==========================  ===========  ===========  ==========
Figure                      Run 012      013          Limit
==========================  ===========  ===========  ==========
Synthesized cells           n/a          32,786       n/a
Flip-flops                  14,698       13,454       n/a
Placed before the tree      n/a          41,243       n/a
Placed and routed           n/a          47,091       n/a
Utilization, final layout   n/a          44.59%       45% +- 1
Clock reach                 3,180 um     3,180 um     4,100 um
Setup, func, slow           n/a          +0.731 ns    0
Hold, fast                  n/a          +0.083 ns    0
==========================  ===========  ===========  ==========

A separate synthesis of the 64-channel RTL of run 012 gave 35,588 cells,
1,880 more than with the always-enabled gate (33,708 in run 009). At 56
channels the gate's removal changed the count by 46 cells. We did not
find out why flat synthesis moved so much at 64 channels.

The clock report on the extracted layout met every clock target for the
first time:

::

   func slow  skew       clk_core   0.380  limit 0.600  pass
   func slow  insertion  clk_core   3.178  limit 3.500  pass
   func slow  insertion  clk_fab    3.094  limit 4.000  pass
   func slow  insertion  clk_smp    2.997  limit 4.000  pass
   func slow  crossing   clk_core to clk_smp  0.177  limit 0.600  pass
   shift slow skew       clk_core   0.380  limit 0.600  pass   (13,470 clock pins)
   func fast  insertion  clk_core   1.160  limit 3.500  pass

The tree builder is not stable against small changes of placement, which
is why its result moved by 1 ns between run 012 and this run on the same
floorplan. To clear the npc.2 marker of run 010 we first kept and2_0 out
of synthesis, as in run 011. The redrawn tree then gave 3.681 ns and
0.874 ns of skew at the slow corner, so that change was dropped. Instead,
the post-route ECO stage swaps the two and2_0 of this layout for and2_1,
which has the same size, and routes their nets again. The clock figures
did not move, and the final netlist holds no and2_0.

A partial sign-off run on this layout (run 014) found 9 register clock
pins over 150 ps at the typical corner, all behind one clkbuf_4 leaf. The
ECO stage now sizes such leaves a step up on the extracted wires (commit
78cad55). It sized that one leaf, and the clock figures above were
measured again after it with the same result.

The reset four-state check (4 phases on the RTL and the final netlist)
and the scan shift (8 chains, the longest 1,795 flops) passed on the
final netlist of this run.
