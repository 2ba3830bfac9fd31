Run 011: keeping and2_0 out of synthesis
========================================

To remove the npc.2 marker of run 010, and2_0 was added to the cells that
synthesis and repair may not use (four instances in the design). The
whole flow was rerun from synthesis. The pair that broke npc.2 was gone
(no and2_0 left in the netlist), but every later stage placed differently,
and the clock figures moved for the worse:

==============================  ==================  ==================
Clock report, slow corner       Run 009 layout      Run 011
==============================  ==================  ==================
clk_core skew                   0.611 ns            0.650 ns
clk_core insertion              4.362 ns            4.431 ns
clk_fab insertion               4.081 ns            4.306 ns
clk_smp insertion               3.991 ns (pass)     4.136 ns (fail)
Slew pins over 0.5 ns (flow)    1 (1.08 ns)         several at 0.52 ns
==============================  ==================  ==================

The swing is the tree builder's sensitivity to small placement changes
that runs 006 and 007 saw too, not an effect of the cell change. With one
DRC marker against a worse clock on every figure, we kept the layout of
run 009 and left the change out. DRC and the rest of sign-off were not
run on this layout. The fix goes in with the next change that redraws the
layout, together with work on the clock tree.
