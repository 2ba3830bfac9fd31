012 Clock reach
===============

This is the fourth attempt at the clk_core insertion delay, and the first
at floorplan level. It was run on the 64-channel RTL of commit 5533978,
before the change to 56 channels, so that the clock structure could be
judged on a netlist that did not move.

Floorplan
---------

The plan's clock budget gives about 0.55 ns per millimetre from the
clk_core pin at the slow corner (``scripts/clock_budget.py`` repeats it
from the Liberty tables with chained slews: 0.60 ns/mm for 900 um hops on
the placement estimate). The first layout had its macro field flush with
the east edge, 4.16 mm from clk_core to the farthest macro clock pin and
4.19 mm to the read registers of bank pair 3. We changed three things:

* The macro field moved west, to 140 um east of the keep-out. The
  farthest macro clock pin is now 3.18 mm from clk_core (pair 3 high,
  clk1, in MX).
* Rows end where they leave 3.1 mm of Manhattan distance from the
  clk_core pin, so no register can be placed in the north-east corner.
  The floorplan check reports the clock reach, the distance from
  clk_core to the farthest clock sink, and fails above 4.1 mm. It read
  3,105 um on the first placement and was seen to fail (4,495 um, at an
  AHB address register) with the clk_core pin moved 2.3 mm east in a copy
  of the DEF.
* The always-enabled gate left the clk_core path, and the AXI pins moved
  to the southern quarter of the east edge.

The drain now sits east of the field, and its traffic overflowed the
write channel at global route (706 nets across the east column, GRT-1285).
A 150 um write channel, an 80 um column gap and a channel density of 25%
cleared it.

Scripted trunk
--------------

Commit f3babfd replaced the tree builder with a scripted structure: a
clkbuf_16 root at the pin, trunk buffers placed by script, taps, a leaf
level, and record clock gates cloned per cluster of registers, because
each record's registers spread over the whole lane. Every version was
judged on the placement estimate at the slow corner.

================================================  ===========
Version                                           Latest sink
================================================  ===========
Top-down, fanout 3, gates cloned per 24 sinks     4.41 ns
Top-down, trunk ends as taps, near fanout 6       4.20 ns
Bottom-up, 150 um grid, 12 loads, growth 2.5      4.46 ns
Bottom-up, growth 2.0, 4 loads above taps         4.87 ns
Bottom-up, 300 um grid, 24 loads                  4.40 ns
Tree builder on the same placement                2.94 ns
================================================  ===========

The scripted trees put six or seven clkbuf_16 stages ahead of a gate
copy, each driving 0.1 to 0.6 pF of star wire::

   clock_core_root/X                0.636   0.230 pF
   clock_core_trunk_hop_0_1/X       1.112
   clock_core_trunk_3_0/X           1.808   0.391 pF
   clock_core_trunk_2_1/X           2.491
   clock_core_trunk_1_5/X           2.961
   clock_core_trunk_0_16/X          3.472   tap, 23 loads
   ..._u_gate.u_cell_copy4/GCLK     4.393   31 registers, slew 0.71 ns

The tree builder was therefore kept, on the new floorplan. With the gates
at the clk_core pin it gave 3.07 to 3.62 ns on the same placement, against
2.48 to 2.94 ns with the gates at the west centre, so they stay there.

Routed
------

The layout was routed to GDS with no violation, and measured with the
clock report on the extracted parasitics.

==========================  ========  ========  =========
Slow corner, func           Run 009   012       Limit
==========================  ========  ========  =========
clk_core insertion          4.362     4.164     3.5
clk_core skew               0.611     0.780     0.6
clk_fab insertion           4.081     3.80      4.0
clk_smp insertion           3.991     3.72      4.0
worst crossing difference   0.254     0.427     0.6
==========================  ========  ========  =========

The placement estimate of the tree (2.94 ns at the cts stage of the trial
placement) did not hold: at the cts stage of the routed version the same
script gave 3.26 to 3.84 ns, and the routed latest sink sits behind ten
levels, with a clkbuf_4 leaf at 0.69 ns of slew::

   clkbuf_0_clk_core/Y              0.549
   clkbuf_3_2_0_clk_core/Y          1.846
   clkbuf_4_6_0_clk_core/X          2.221   buf_2 as delay
   clkbuf_6_22_0_clk_core/X         2.821   buf_1 as delay
   clkbuf_7_4__f_clk_core/X         3.259
   clkbuf_leaf_489_clk_core/X       4.115   0.150 pF, slew 0.694
   u_blocks...next_desc[18][1]/CLK  4.161

The divided clocks now meet their 4.0 ns and clk_core gained 0.2 ns, but
clk_core still misses 3.5 ns and its skew is worse. Sizing the clock cells
a second time after design repair found no cell over its bound on the
placement estimate. The leaf above only shows its slew with global-route
parasitics.
