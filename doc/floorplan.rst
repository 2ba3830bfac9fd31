Floorplan
=========

The die is a 3:2 rectangle with a keep-out for the chip PLL in its
south-west corner. The eight SRAMs stand in two columns and four rows just
east of the keep-out, the lanes and the ingest fill the region west of
them, and the drain sits east of them by the AXI pins. Standard cells are
kept within 3.1 mm of the clk_core pin, which leaves the north-east corner
empty. ``flow/floorplan.py`` derives the outline, macro and channel
figures below from the frozen outline, the synthesized netlist, the
Liberty areas and the SRAM LEF, and the layout scripts read its output.

Outline
-------

The outline was fixed at RTL freeze, when it was sized for 45% utilization
of the core less the keep-out at 64 channels. It has not moved since, so
utilization follows the cell area.

==================  ===============================  =====================
Figure              Value                            Note
==================  ===============================  =====================
Die                 3,273.0 x 2,182.0 um             3:2, 7.1417 mm2
Core                3,252.66 x 2,159.68 um           at (10.12, 10.88) um
Keep-out            655.04 x 546.72 um               south-west die corner
Utilization         44.2% by estimate                44.59% on the final layout (run 013)
==================  ===============================  =====================

The estimate counts the synthesized cells (444,075 um2 at 56 channels),
the scan flip-flops (84,355 um2 more than plain ones), 15% of the scanned
cells for repair, port buffers, tree and hold buffers, the taps and the
macros (2,276,308 um2). The floorplan check measures utilization on the
placed and final layouts and fails outside 45% +- 1.

The keep-out is a fifth of the die width by a quarter of its height,
rounded up to the site and row grid. It carries a hard placement blockage
and a routing obstruction on li1 to met5. Rows are cut at its east edge,
and also in the first row above it, whose lower rail would otherwise
straddle the edge. The power grid and the pins stay out of it.

Clock reach
-----------

The clk_core insertion delay grows with the distance from the pin, by
about 0.6 ns a millimetre at the slow corner (specification, section
Clock tree). The first layout put the macro field flush with the east
edge, 4.2 mm from clk_core, and missed 3.5 ns. The field now starts
390 um east of the keep-out, and rows end where their upper edge leaves
3.1 mm of Manhattan distance from the clk_core pin, so no register can be
placed beyond that.

=====================================  ==========  ======================
Figure                                 Value       Limit
=====================================  ==========  ======================
clk_core pin                           x 715.07    placed by script
Farthest macro clock pin               3,437 um    4,100 um
Farthest standard cell                 3,100 um    by the row ends
Clock reach on the final layout        3,437 um    4,100 um, floorplan check
=====================================  ==========  ======================

Macro field
-----------

Each macro row holds one bank pair, with bits 31:0 in the west column and
bits 63:32 in the east column. The columns are 80 um apart. Rows 0 and 2
are R0 and rows 1 and 3 are MX. In R0 the read data and ``clk1`` leave
the north edge and the write data the south edge, so the channel between
rows 0 and 1 and the one between rows 2 and 3 carry read data, and the
channel between rows 1 and 2 and the two margins carry write data and
``addr1[8:7]``. In the top row, MX puts ``clk1`` on the south edge, which
keeps the farthest clock pin 0.4 mm nearer the clk_core pin than R0.

The channel heights come from a crossing budget (`Channel budget`_).
Columns of SRAMs have routed cleanly with each top edge 0.8 um above a
multiple of 6.9 um, so each row is lifted onto that grid, which widens
each gap by up to 6.9 um, and the top margin takes what is left.

In release 1.3 the field starts 390 um east of the
keep-out, 250 um further east than before, so that the west region is
1,030 um wide. With the block manager east of the field, the west region
holds the lanes, their records and the rest of the west units, and at
780 um it was the most crowded part of the die (run 024). The move puts
the top margin east of x = 1,717 um and the north read channel east of
x = 2,134 um beyond the cell reach. With no rows there, no buffer could
stand beside the pins of the north-east macros, and the sign-off's
electrical check failed on eleven of them (run 027). The rows of the
macro channels therefore run on to the field's east edge. A hard blockage
over their part beyond the reach keeps global placement out of it and is
lifted after global placement, so only repair buffers stand there, and no
register or clock sink (run 028).

Channel budget
--------------

Every net between the west region and the drain runs through one of the
five channels, because the macros obstruct met1 to met4 almost whole.
``flow/channels.py`` counts these nets from the synthesized netlist before
any placement, and ``flow/floorplan.py`` sizes the channels from the count.

* Every cell gets a unit: a register or clock gate by its name, a
  combinational cell by the registers, macro pins and ports that it feeds.
* Every unit gets a side. West: the lanes with their records, ingest,
  registers, clocks and dividers, timestamp, flush, MIN_FREE, status and
  the pool's lane write registers, which feed two bank pairs about
  0.93 mm apart and so stay with their source. East: the drain, the
  block manager (217 nets cross the field with it east, 773 with it west)
  and the pool's read registers. In a channel: nothing but the cells that
  only drive macro pins there.
* A net counts in each channel that it must run along: write nets of the
  east column, read data of both columns on their way to the read
  registers, read address and control, macro clocks, nets between units
  on opposite sides (the WEIGHT bus among them), resets, the clock trunk
  and scan hops. Nets between the west units and the drain are budgeted in
  the write channel, which faces the units along the whole field.
* A channel's tracks are its horizontal met1 and met3 tracks in the
  router's capacity: six of the eight met1 tracks of a row survive the
  rails, the layer adjustments take their share, and a 2.72 um band at
  each edge that carries macro pins is left out. That is 2.599 tracks per
  um of height.

Each channel is sized so that its count takes at most 70% of its tracks.
The margins keep at least 60 um. The rest of the core height goes to the
read and write channels in proportion to their counts, and the script
fails, with the table, where any channel is over 70%.

================  =========  ======  =====  ========  =======
Channel           Height     Tracks  Nets   Planned   Routed
================  =========  ======  =====  ========  =======
Bottom margin     63.28 um   157     53     33.8%     34.8%
Read, rows 0-1    87.16 um   212     138    65.1%     70.3%
Write, rows 1-2   190.66 um  481     323    67.2%     72.4%
Read, rows 2-3    87.16 um   212     138    65.1%     52.4%
Top margin        65.26 um   162     53     32.7%     32.3%
================  =========  ======  =====  ========  =======

The routed column gives the most crowded of each channel's four edges
(the field's west and east edges and the column gap's two) on the global
routes of the release build, from ``scripts/channel_report.tcl`` against
the router's own track count there (``make channel-report``, part of
``make final-checks``). It fails where an edge is over 80%.

Placement regions
-----------------

``flow/regions.tcl`` turns the sides into placement regions at the
floorplan: the west region (the core west of the field, and the strip
between the keep-out and the field), the east region, one region for
each channel, and a region at the west mouth of the write channel for
the AHB registers, whose control outputs reach the drain. That region is
260 um wide and 40 um taller than the write channel at either end. At
150 um wide its nets took detours that the post-route repair could not
mend (run 027). Global placement keeps every cell in its region. The
regions are removed before repair and the clock tree, whose buffers must
stand beside their loads, and the 25% density limit on the channels still
holds those. With the regions, global routing left 332 edges over their
adjusted capacity on the build of run 024 and 207 on that of run 028,
against 2,473 in release 1.2.

``RECORD_GROUPS`` puts each channel record into a strip of its own, 57 by
170 um, 14 to a row and two rows to a lane. It is off. Grouped, every
net of a lane's write-back bus and read multiplexer spans the lane, and
in the arrangements of run 024 the west region overflowed or the
post-route repair did not close.

Pins
----

Release 1.2 keeps every pin of release 1.0 exactly, so that it drops into
the place of release 1.1, which ECO 1 left on the same pins. The
floorplan places ``clk_core`` first, at the point from which the clock
reach is counted, and draws every other pin from ``flow/pins.tcl``, which
gives each port's layer and box in database units. ``flow/pin_table.py``
writes that table from release 1.0's floorplan DEF, and ``make
pin-table`` rebuilds release 1.0 from commit 261b8de under
``build/release-1.0`` to read it. The floorplan fails on a port without a
box in the table and on a box without its port. The ranges below are
those in which release 1.0 placed the pins.

=======================================  ======  ==========================================
Ports                                    Edge    Range
=======================================  ======  ==========================================
``ing_*``                                west    600 um centred on the core's mid-height
``axis_*``                               east    500 um from 60 um above the core's south edge
``ahb_*``                                north   from half the keep-out width to the middle
                                                 of the west macro column
``clk_core``                             south   60 um east of the keep-out, placed first
``clk_ts``, resets, ``div_sync``,        south   160 um, starting 20 um east of the keep-out
``scan_*``
=======================================  ======  ==========================================

Pins are on met2 (north and south) and met3 (east and west). Signals are
routed on met1 to met4 only. The floorplan check holds every port to its
edge and the AXI pins to the southern half of the east edge.

The sign-off configuration holds the pins to release 1.0 with its
[frozen] table, which compares ports, pins, pin order and outline with
release 1.0's final DEF. The release run (run 023) carries that check.

Clock points
------------

``flow/clock_tree.tcl`` places the clk_core root, hops and region drivers
at points that it derives from the floorplan alone (the outline, the
keep-out, the macro field and its channels, the ``clk_core`` pin and the
ingest pin range), and the tree stage prints them. The tree that they
carry is described in the specification, section Clock tree.

==============  ==================  ===========================================================
Point           x, y (um)           Place
==============  ==================  ===========================================================
root            715.1, 20.9         at the ``clk_core`` pin, 10 um above the core's south edge
junction        900.1, 534.3        south read channel centre, 185 um east of the pin
east            1955.4, 534.3       south read channel centre, halfway along the trunk from
                                    the junction to the drain point
drain           2641.4, 903.7       150 um east of the macro field, 186 um below the write
                                    channel centre
field_hop       1768.2, 822.0       column gap, 10 um above the middle between the south
                                    read channel and the write channel
field_south     1768.2, 534.3       column gap, south read channel centre
field_middle    1768.2, 1089.7      column gap, write channel centre
field_north     1768.2, 1645.2      column gap, north read channel centre
west_hop        850.1, 1240.7       midway between the keep-out's east edge and the field,
                                    at the mid-height of the west drivers
west_0          268.9, 940.7        a quarter of the way from the core's west edge to the
                                    field, 150 um above the south end of the ingest pin range
west_1          786.4, 940.7        three quarters of that way, as high as west_0
west_2          268.9, 1540.7       as far east as west_0, 150 um above the north end of the
                                    ingest pin range
west_3          786.4, 1540.7       as far east as west_1, as high as west_2
==============  ==================  ===========================================================

A small move of the placement changes none of these points. A move of
the ``clk_core`` pin moves the root, the junction and the east point with
it.

Power grid
----------

The grid has met1 rails along the rows, met4 straps every 56 um over the
standard-cell area, and met5 straps every 40.8 um across the core. The
met5 straps cross each SRAM and join its met4 ring by via4, and they are
the block's supply pins. The grid stops at the keep-out.

Scan
----

Flip-flops become scan flip-flops after the floorplan, and the eight
chains are stitched after a first global placement. The flops are cut
into eight vertical stripes of equal count, and each chain climbs the west
half of its stripe and returns down the east half to the south pins. The
130 flops on the clk_ts branch are kept together at the start of one
chain, so the chains change clock only there and where that group ends. No
chain ends on the first stage of a synchronizer.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF and the flow settings
and fails on a utilization outside 45% +- 1 point, a cell, supply shape,
pin or missing blockage in the keep-out, a pin on the wrong edge or layer,
an AXI pin in the northern half, a macro in the wrong orientation, off the
top-edge grid or away from the plan's place, a clock sink more than
4.1 mm from the clk_core pin, a layer range other than met1 to met4, and
anything other than eight closed scan chains that hold every scan flop.
CI runs it on the placed design, and ``make signoff`` on the final layout,
together with the channel report (section Channel budget).
