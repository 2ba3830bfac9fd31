021 Scripted clock tree
=======================

This is the third attempt at a clk_core tree built by script, after the
clock trunk (run 005) and the clock reach (run 012), and the first that
was routed. It was made for release 1.2 on the release 1.1 RTL with and2_0
kept out of synthesis, at 8 threads. ``flow/clock_tree.tcl`` builds the
tree in the flow's tree stage (``flow/cts.tcl``).

Pins first
----------

The first flow on the release 1.1 netlist kept the tree builder and gave
3.299 ns of clk_core insertion at the slow corner, but its pin placer had
moved 277 of the 317 pins of release 1.0, which the chip can't take. A
5 nm move of clk_core re-placed 266 of them again and left global routing
with 1,803 nets across the east macro column (GRT-0116). The floorplan
now draws every pin but clk_core from a table of release 1.0's boxes
(``flow/pins.tcl``), and the routed DEF has the same PINS section as
release 1.0's. On those pins the tree builder gave 3.691 ns, over the
3.5 ns limit, with 0.448 ns of skew.

Structure
---------

Every sink sits six cells below the clk_core pin, in every region:

================  ==================================================================
Region            Cells from the pin to the sink
================  ==================================================================
drain             root, east hop, drain hop, one of 4 drain drivers, tap, leaf
field (3 rows)    root, field hop, row hop, one of 2 row drivers, tap, leaf
west (4 parts)    root, west hop, part hop, part driver, tap, leaf
records           root, record hop, one of 12 record drivers, tap, record gate, leaf
registers         root, west hop, register driver, fab gate, tap, leaf
ingest            root, west hop, ingest driver, smp gate, tap, leaf
ts (in shift)     root, west hop, ts driver, scan clock mux, tap, leaf
================  ==================================================================

The root stands at the pin, the junction 185 um east of it on the south
read channel, the drain point 150 um east of the field, the field hop in
the column gap and the west hop in the corridor west of the field. All
are derived from the floorplan. Taps and leaves are cut from the sinks of
each region by halving the group along its longer side. Each record gate
is copied so that every copy drives one leaf of about ten registers from
their centre, since the 124 registers of one record spread over the whole
lane. After legalization the drivers, taps and leaves are sized, down to
clock delay buffers, toward one leaf arrival on the placement estimate.

Versions
--------

Each version was judged on the placement estimate of the tree stage at
the slow corner, with the 5% derates, so the earliest sink carries the
early derate and the latest the late one.

====  =========================================================  ======  ========  ===================================
Ver.  Change                                                     Latest  Earliest  Latest sink
====  =========================================================  ======  ========  ===================================
1     record gates as leaves under the taps                      3.591   2.387     odd lane, record 25, ``acc_q[57]``
2     record gates above leaf buffers, record drivers            3.532   2.212     odd lane, record 15, ``prev_q[8]``
3     leaves of 24 sinks within 120 um                           4.417   2.237     odd lane, record 10, ``word_q[2]``
4     four copies per record gate, leaves of 8 registers         3.278   2.199     even lane, record 14, ``sum_q[4]``
5     junction west, field rows split, 8 record drivers          3.205   2.200     even lane, record 14, ``sum_q[4]``
6     six copies per record gate                                 3.156   2.200     even lane, record 15, ``word_q[3]``
7     13 copies per record gate, one leaf each                   3.016   2.200     even lane, record 10, ``sum_q[1]``
8     leaves sized by sink count, ingest hop                     3.109   2.251     even lane, record 9, ``acc_q[6]``
9     leaves and taps sized by estimated load                    3.115   2.200     lane 0 blocks, ``next_desc[26][2]``
10    smaller hops on early branches, leaf down-sizing           3.307   2.345     pool, ``read_q[2][16]``
11    divider gates with one tap, leaves of 16, 4 drain drivers  3.017   2.155     lane 0 blocks, ``next_desc[16][6]``
12    each level sized toward 2.9 ns, gate and mux tap banks     2.963   2.366     ingest, ``copy_sample[48]``
====  =========================================================  ======  ========  ===================================

Version 1 left the leaves of the divider gates and the scan clock mux
unconnected, which its report showed. Version 3 made 2,618 leaves of six
sinks on average and drivers with up to 32 taps. Version 10 was dropped,
since both its hops and its one-step down-sizing made the field later.
Version 12 is the structure of the release. Its leaves end between these
times on the estimate::

   drain          leaf outputs 2.718 to 2.941 ns
   field_middle   leaf outputs 2.601 to 2.867 ns
   field_north    leaf outputs 2.731 to 2.882 ns
   field_south    leaf outputs 2.668 to 2.899 ns
   records        leaf outputs 2.710 to 2.900 ns
   west           leaf outputs 2.717 to 2.896 ns
   fab            leaf outputs 2.731 to 2.897 ns
   smp            leaf outputs 2.720 to 2.862 ns

Routed
------

Version 12 met the 3.0 ns at which routing may start and was routed to
GDS. Its first clock report read 2.114 ns, because every net of the tree
had been given the name of its driver, so that an extracted node such as
``clock_hop_drain:17`` read as a pin of that instance and 365,148
parasitic nodes were dropped. The nets now take a ``_net`` suffix, and no
node is dropped. The clock report on the extracted layout at the slow
corner, against the tree builder on the same pins:

===================================  =============  ============  =========
Figure                               Tree builder   Version 12    Limit
===================================  =============  ============  =========
clk_core insertion                   3.691          3.077         3.5
clk_core skew, and in shift          0.448          0.439         0.6
clk_fab insertion                    3.466          2.948         4.0
clk_smp insertion                    3.471          2.919         4.0
worst crossing difference            0.193          0.275         0.6
level count of every region          none           6, as table   table
===================================  =============  ============  =========

First sign-off
--------------

A whole sign-off run on that layout failed two checks::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 19 pins over; worst clock_region_records_10/A 0.5048 ns (at most 0.5)
   FAIL  record       setup_slack_ns: 1.3555, recorded as 0.80993 (within 0.267)

and its clock-pin slew at the typical corner was 147.5 ps, inside the
150 ps limit but over the 140 ps target. The record check compares with
the figures of release 1.1 and was renewed with ``--record`` once the
layout was final. The fixes:

* One hop drove all 19 inputs at the west hop point. A second hop from
  the junction now drives the twelve record drivers alone.
* The branch below the scan clock mux carries clk_ts in func, and the
  timer of the flow passes no clock through the mux in shift, so that
  branch was 0.5 ns early in shift. Its taps and leaves are now balanced
  from their func arrivals moved by the difference between the arrivals
  at the mux's A1 and A0. A first try that balanced it under the shift
  constraints read no arrival there and slowed it to 4.265 ns.
* The region drivers keep their size: one slowed against the first sizes
  of the cells below it came out late once they were sized.
* The worst clock pins were SRAM clock pins (0.30 ns at the slow corner),
  which the post-route leaf sizing did not look at. It now takes them with
  the register clock pins, steps a leaf up the tree's own ladder (delay
  buffers included), and bounds the pins at 0.22 ns at the slow corner.

The sign-off run of the fixed layout with ``--record`` passed every check
(``SIGNOFF PASS salida_agg: 30 passed``) and wrote ``runs/signoff.csv``.
Its figures are the release figures of the README, and run 023 rebuilds
the same layout from a clean checkout.

Channel density
---------------

Two of the first five robustness copies (run 022) stopped in global
routing: 1,004 nets had to cross the edge of the write channel east of the
column gap, against 772 tracks. A layer adjustment of 0.10 on met3 and
0.05 on met4 added 4 tracks and did not help. Holding the channels to 15%
logic density routed both, but moved the release build's leaves further
apart. None of the variants below meets every target, so the channels
stay at 25%:

=========================================  ==========  =======  ==================================
Variant, release build                     Insertion   Skew     Other
=========================================  ==========  =======  ==================================
channels at 25% (the release)              3.072       0.437    137.2 ps clock-pin slew, typical
channels at 15%                            3.077       0.451
15%, pins bound at 0.20 ns, taps stepped   3.078       0.451    157.6 ps typical; leaf input 0.552 ns
15%, leaves of 12 sinks within 150 um      3.335       0.669
15%, a leaf at the largest size split      3.160       0.536
15%, leaves rebalanced after routing       3.076       0.464    shift hold 0.017 ns on the flow
channels at 20%                            3.132       0.680
=========================================  ==========  =======  ==================================

The post-route rebalance stepped 205 taps and leaves down the ladder and
left the skew where it was, since the leaves that came early were held by
the slew bound.

What was not done here: the robustness copies and the release run, which
are runs 022 and 023.
