024 Channel budget and grouped records
======================================

Five of the eight robustness copies of release 1.2 stopped in the routing
of the macro channels (run 022), because the placer was free to put logic
of any unit into the channels and the column gap, and a small change of
the placement then changed how many nets crossed each channel edge. In
release 1.2 the block manager sat in the middle of the field (x 1,253 to
2,434 um), so its traffic with the lanes and with the drain crossed both
columns. This run derives the floorplan from a crossing budget, keeps
every unit on its side of the field, and tries to place each channel
record as one group. Every version below was built at 8 threads from the
same synthesized netlist and judged at global routing, and the ones that
got there were routed and extracted.

Budget
------

``flow/channels.py`` gives every cell of the synthesized netlist a unit,
by name for registers and clock gates and by the registers, macro pins and
ports that it feeds for combinational cells (13,528 cells by name, 18,758
by destination, 168 by source). The block manager goes east with the
drain, because 217 nets then cross the field against 773 with it west.
The pool's lane write registers stay west (design review X3), and its read
registers stand east with the drain, so that only read data runs along a
read channel. ``flow/floorplan.py`` sizes each channel from its count at
70% of its horizontal tracks and fails over that. The first count put the
read registers in their channels and shared the traffic between the lanes
and the drain over the write channel and the margins. On the layout the
read channels then overflowed (406 nets against 357 tracks at one edge of
a 66 um channel) and the router sent almost nothing through the margins,
so the count now follows the layout: read registers east, between-unit
nets in the write channel. The table of the release build::

   channel         height tracks   write    read  rd ctl   clock  across between   reset   trunk    scan  total   plan
   margin_south     63.28    157      43       0       7       1       2       0       0       0       0     53  33.8%
   read_south       87.16    212       0     128       4       2       4       0       0       0       0    138  65.1%
   write           190.66    481      85       0       7       2       4     215       1       1       8    323  67.2%
   read_north       87.16    212       0     128       4       2       4       0       0       0       0    138  65.1%
   margin_north     65.26    162      43       0       7       1       2       0       0       0       0     53  32.7%

``tests/cases/channels/short_write_channel.json`` gives a 45 um write
channel, and the script fails on it (write at 313.7% of its tracks,
"channel write is planned over 70% of its tracks").

Floorplan versions
------------------

``flow/regions.tcl`` turns the sides into placement regions, which hold
during global placement and are removed before repair and the clock tree.
Overflow is the count of global-route edges over the adjusted capacity
after the second route of the stage, and the release 1.2 build had 2,473.

====  ===========================================================  ===================================================
Ver.  Change                                                       Result
====  ===========================================================  ===================================================
1     Regions from the sides, block manager west, records in       GRT-0116: 826 nets across the west column at the
      80 um groups, seven by four per lane                         write channel, 720 tracks; 5,636 edges short
2     Block manager east                                           39 edges short, in the even lane's record grid
3     100 um groups 110 by 170 um apart                            GRT-0116 after repair, across both record grids
4     A street for each lane's pipeline in its grid                same, and the south read channel near full
5     Channels sized by the first count (read 66 um), field        read channels overflowed (406 nets, 357 tracks),
      150 um further east                                          margins of 100 um nearly empty
6     Field 250 um east of the release 1.2 place, channel          north read channel at the east column: 684 nets,
      heights of release 1.2                                       512 tracks
7     Read registers east, count corrected                         2,507 edges over after repair, most at the east
                                                                   end of the north read channel, filled with repair
                                                                   buffers of nets from the north-west corner
8     AHB registers at the mouth of the write channel              3,158 edges over, in the west region's centre
9     Placement density 0.45, global-route adjustments lowered     routed, but extraction found 5,044 shorts
      to 0.30, 0.25, 0.10, 0.05                                    (RCX-0577); adjustments restored afterwards
10    Records as 57 by 170 um strips, 14 to a row, two rows a      7,230 edges over: pipelines crowded between the
      lane                                                         two middle rows
11    Each lane's pipeline held in the street between its rows     9,318 edges over, in the streets and the rows
12    Density 0.45 and placement repair at a 30% slew margin       3,048 edges over; routed and extracted, setup
                                                                   -2.94 ns from slew buffers of the post-route ECO,
                                                                   clk_core skew 0.817 ns
13    The clock points below, then abutting strips                 with gaps between the strips, setup -5.25 ns
                                                                   after the ECO repaired 825 and 501 slews;
                                                                   abutting, the ECO's detailed routing left
                                                                   5,661 violations
14    Records ungrouped, every other change kept                   332 edges over; routed, 0 DRC, setup +1.265 ns,
                                                                   hold +0.116 ns: the release build
====  ===========================================================  ===================================================

Versions 1 to 9 fixed the sides and the channels. Versions 10 to 13 were
three arrangements of grouped records on a floorplan whose channels held
(strips in rows, a fenced pipeline, abutting strips). Each bit of the
write-back bus and of the 28-to-1 read multiplexer reaches all 28 groups
of its lane, so grouping turns each of those nets from a short local net
into one that spans the lane, about 1 m of wire per lane, and the west
region overflowed wherever the lanes' pipelines met the record rows. The
detailed routes then took detours of up to 1.5 mm, which the post-route
repair buffered in chains. The release keeps the records ungrouped with
the record-gate copies of release 1.2, and ``RECORD_GROUPS`` (off) keeps
the strips for a later floorplan.

Clock points
------------

With the block manager east, the drain region holds 4,555 sinks, and four
drivers on one hop put them at 3.35 ns on the placement estimate. Twelve
drain drivers on two hops, an east point halfway along the trunk to the
drain, and one west driver for every six taps brought the latest sink to
3.03 ns on the estimate and 3.152 ns routed.

Release build
-------------

==============================  ==================  ==================
Figure                          Release 1.2 (023)   This build
==============================  ==================  ==================
Global-route edges over         2,473               332
Widest channel edge             not measured        72.4% (write, west)
Setup, func, slow               +1.148 ns           +1.265 ns (flow)
Hold, fast                      +0.056 ns           +0.116 ns (flow)
clk_core insertion, slow        3.072 ns            3.152 ns
clk_core skew, slow             0.437 ns            0.562 ns
Crossing difference, slow       0.349 ns            0.349 ns
Clock cells                     36,481 um2          47,461 um2 (2,507 cells)
Utilization                     45.14%              45.32%
==============================  ==================  ==================

Not met: the clk_core skew target of 0.45 ns, the clock area and power
targets, which need grouped records, and grouped records themselves.
