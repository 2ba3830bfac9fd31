Floorplan
=========

The die is a 3:2 rectangle with a keep-out for the chip PLL in its
south-west corner. The eight SRAMs stand in two columns and four rows in
the east half, flush with the east core edge, and the logic fills the west
half and the channels between the macro rows. ``flow/floorplan.py``
derives every number below from the synthesized netlist, the Liberty areas
and the SRAM LEF, and the layout scripts read its output.

Outline
-------

The outline is sized so that standard cells, taps and macros fill 45% of
the core less the part of the keep-out that lies in the core. The cell
area counts what the placed design will hold, not what synthesis gives.

======================================  ==============  =====================================
Item                                    Area (um2)      Source
======================================  ==============  =====================================
Synthesized cells (33,771)              477,255         netlist and slow Liberty
Scan flip-flops (14,698 swapped)        92,133          scan twin less plain flop, per master
Repair, port buffers, tree and hold     85,408          15% of the scanned cells
Taps (57,400 estimated)                 71,818          rows less keep-out and macro rows
Standard cells in total                 726,614
Macros (8 x 683.1 x 416.54 um)          2,276,308       SRAM LEF
======================================  ==============  =====================================

The 15% allowance rests on the first placement. Repair for slew and load
and the port buffers added 59,400 um2 (10.4% of the scanned cells) at
global placement, which leaves 4.6% for the clock tree and the hold
buffers of the fast corner. The tap count came out at 58,032 against
57,400 estimated.

With these areas the core less the keep-out must hold 6.68 mm2. The script
starts from the die that this gives, grows its height in steps of 2 um and
stops at the first die whose real core, cut to whole rows and sites, meets
the target.

==================  ===============================  =====================
Figure              Value                            Note
==================  ===============================  =====================
Die                 3,273.0 x 2,182.0 um             3:2
Core                3,252.66 x 2,159.68 um           at (10.12, 10.88) um
Keep-out            655.04 x 546.72 um               south-west die corner
Utilization         45.0% by estimate                44.6% at placement
==================  ===============================  =====================

The keep-out is a fifth of the die width by a quarter of its height,
rounded up to the site and row grid. It carries a hard placement blockage
and a routing obstruction on li1 to met5. Rows are cut at its east edge,
and also in the first row above it, whose lower rail would otherwise
straddle the edge. The power grid and the pins stay out of it.

Macro field
-----------

Each macro row holds one bank pair, with bits 31:0 in the west column and
bits 63:32 in the east column. The columns are 60 um apart and the east
column ends at the east core edge, so no sliver of row is left without a
tap. Rows 0 and 2 are R0 and rows 1 and 3 are MX. In R0 the read data and
``clk1`` leave the north edge and the write data the south edge, so the
channel between rows 0 and 1 and the one between rows 2 and 3 carry read
data, and the channel between rows 1 and 2 and the two margins carry write
data and ``addr1[8:7]``.

The column is stacked from the south core edge with a 60 um margin, then a
100 um read channel, a 100 um write channel and another 100 um read
channel. Columns of SRAMs have routed cleanly with each top edge 0.8 um
above a multiple of 6.9 um, so each row is lifted onto that grid, which
widens each gap by up to 6.9 um.

================  ==========  ===============
Channel           Planned     Placed
================  ==========  ===============
Bottom margin     60 um       63.28 um
Read, rows 0-1    100 um      100.96 um
Write, rows 1-2   100 um      100.96 um
Read, rows 2-3    100 um      100.96 um
Top margin        60 um       127.36 um
================  ==========  ===============

Four rows and three channels take 2,086 um of the 2,160 um core height
before the lift, and the script fails if the top margin falls under 60 um.
Logic in the channels is held to 40% density during global placement, so
the buses that cross the field keep room. The channel heights are to be
confirmed against global-route overflow.

Pins
----

=======================================  ======  ==========================================
Ports                                    Edge    Range
=======================================  ======  ==========================================
``ing_*``                                west    600 um centred on the core's mid-height
``axis_*``                               east    the write channel, between the read channels
``ahb_*``                                north   from half the keep-out width to 100 um
                                                 short of the macro field
``clk_core``, ``clk_ts``, resets,        south   160 um, starting 20 um east of the keep-out
``div_sync``, ``scan_*``
=======================================  ======  ==========================================

Pins are on met2 (north and south) and met3 (east and west). Signals are
routed on met1 to met4 only.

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
and fails on a utilization outside 45% +- 3 points, a cell, supply shape,
pin or missing blockage in the keep-out, a pin on the wrong edge or layer,
a macro in the wrong orientation, off the top-edge grid or outside the
east half, a layer range other than met1 to met4, and anything other than
eight closed scan chains that hold every scan flop.
