005 Clock trunk
===============

Run 004 left the tree builder's 9 to 14 levels as the cause of the
insertion delay. We replaced its top levels with a trunk of clkbuf_16
placed by script, and ran the tree builder only on the tap nets and the
record gate outputs. The three clock gates and the scan clock mux were
moved beside the south pins, a riser took gclk_core up to a spine along
the write channel, and ribs ran north and south from the spine, in the
corridor west of the macro field and in the gap between the macro columns
where the field is concerned. Sinks were grouped into taps on a grid in
the west region and by channel in the field, and each record gate was
moved to the centre of its own registers. Early branches were then
delayed with delay cells in front of their tap buffers.

The trunk did not reach the target. Every figure below is the latest
arrival from the placement estimate at the slow corner with derates,
after the tree and before any balancing, on the netlist of run 004.

==============================================================  ==========  ========
Version                                                         Latest      Taps
==============================================================  ==========  ========
Tree builder alone (run 004 settings)                           4.38 ns     n/a
Trunk with 1,100 um spacing, gate driving the riser             5.22 ns     27
Record gates at their registers' centre                         4.85 ns     30
Buffer beside the gate, 800 um spacing, clusters of 250 um      4.47 ns     30
Field taps split into 350 um columns                            4.37 ns     38
==============================================================  ==========  ========

Balancing the last version took 55 delay cells in four rounds and gave
clk_core arrivals of 3.62 to 4.50 ns, so it was not routed. The path to an
SRAM read clock in the south-east shows where the time goes.

::

   trunk_root/A                   0.446   gate and pin
   trunk_riser_2/A                1.109   two hops, 1,030 um
   trunk_spine_east_2/A           2.151   two hops, 1,600 um, fanout 6 and 3
   trunk_rib_field1_south/A       2.513
   trunk_tap_field1_1_sink/A      3.102   rib into three taps, slew 0.48 ns
   u_macro/clk1                   4.478   three levels under the tap

At the slow corner a clkbuf_16 hop of 500 to 800 um costs 0.30 to 0.55
ns, so the 4.0 mm from the pin to the north-east macro pins costs about
2.1 ns in the trunk alone. The rest is the rib that drives several taps
and the three levels that the tree builder puts under each tap, even for
50 sinks, where one tap buffer could drive them. The record registers
come about 0.5 ns after their tap, behind the gate and its own tree, and
are the second latest branch.

What was not done: the trunk was not routed or extracted, and the clock
measurement was not run on it. The scripts stay out of the flow, which
still builds the tree of run 004. The next attempt is to let a tap buffer
drive small groups in the field without a tree below it, give each rib one
tap, and start the record taps from an earlier point of the trunk.
