001 Clock tree settings
=======================

The first clock tree, built with the three clock gates at the centre of the
west region, a skew bound of 0.3 ns and the tree builder's own slew target,
reached an insertion delay of 4.15 to 4.32 ns at the slow corner with 3,410
buffers and 12 to 17 levels. The target is 3.5 ns on clk_core.

::

   [INFO CTS-0901]  Latency 4146.2 - 4317.9 ps, skew 171.7 ps, largest slew at a register 164.3 ps
   [INFO CTS-0102]  Path depth 12 - 17

The path to a record flop shows where the time goes. The pin reaches the
gate cells after 1.0 ns, the record clock gate is reached at 2.8 ns through
six levels, and three more levels under each record gate add another 1.3 ns.
All other sinks are then padded to match, partly with chains of small
buffers.

We swept the slew target, the cluster size and diameter, the buffer list and
the buffer distance. Figures are the latest arrival from the placement
estimate at the slow corner, derates included.

===========================================  ==========  =======
Setting                                      Latency     Buffers
===========================================  ==========  =======
slew default, clusters 30 / 100 um           3.94-4.53   3,410
slew 0.30 ns, clusters 30 / 100 um           3.87-4.61   3,154
slew 0.40 ns, clusters 40 / 150 um           3.63-4.21   2,315
slew 0.50 ns, clusters 60 / 200 um           4.18-5.01   1,794
large clock buffers only, 800 um spacing     5.30-6.11   2,273
200 um buffer spacing                        6.71-7.86   3,374
===========================================  ==========  =======

We kept a slew target of 0.40 ns with clusters of 40 sinks within 150 um.
It has the fewest levels and about two thirds of the buffers. Setup repair
after the tree then met every clk_core path. It reported one failing
endpoint, ``u_clocks.u_sync_ts.q`` (scan input, -10.45 ns), which no repair
can reach because its input delay is on clk_core and its clock is clk_ts.
Repair still resized 6,244 cells and replaced 3,750 buffers with 10,139
(+1.5% area) while trying.
