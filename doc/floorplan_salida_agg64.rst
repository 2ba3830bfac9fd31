Floorplan of salida_agg64
=========================

The derivative is a 3:2 die with the PLL keep-out in its south-west
corner, as ``salida_agg`` is. Its twelve SRAMs stand in three columns and
four rows from the south edge, just east of the keep-out. The lanes, the
ingest, the records, the registers and the dividers fill the region west of
the field, and the drain, its output FIFO and the block manager stand in
the south-east corner by the AXI pins. The floorplan script derives every
figure below from the synthesized netlist, the Liberty areas and the SRAM
LEF with the settings of ``flow/salida_agg64.mk``, and the layout scripts
read its output. The figures are those of the first pass (run 032).

Outline
-------

The outline was derived from the first synthesis for 45% utilization of the
core less the keep-out, and was frozen with the RTL at that pass.

==================  ===============================  ============================
Figure              Value                            Note
==================  ===============================  ============================
Die                 3,882.0 x 2,588.0 um             3:2, 10.047 mm2
Core                3,861.70 x 2,564.96 um           at (10.12, 10.88) um
Keep-out            776.48 x 647.36 um               a fifth by a quarter
Utilization         45.0% by estimate                45.9% on the final layout
==================  ===============================  ============================

The estimate counts the synthesized cells (530,912 um2), the scan
flip-flops (101,341 um2 more than plain ones), 15% of the scanned area for
the tree, repair and port buffers (94,838 um2), the taps (98,074 um2) and
the twelve macros (3,414,462 um2), against the core less the keep-out.

Macro field
-----------

Each bank pair stands in one column, its low half (bits 31:0) in an R0 row
and its high half in the MX row above it, so that the read data of both
halves leaves into the same read channel and is registered there. The even
lane's pairs 0 to 2 fill rows 0 and 1, the odd lane's pairs 3 to 5 rows 2
and 3. The channel budget counted three arrangements: stacked pairs with
the low half south or north (700 crossings of channels and gaps each) and
pairs side by side in a row (784). The first was kept.

=====  =========  ===============  ===============  ============
Pair   Column x   Low half         High half        Read channel
=====  =========  ===============  ===============  ============
0      926.90     y 74.16, R0      y 626.16, MX     read 0-1
1      1,690.04   y 74.16, R0      y 626.16, MX     read 0-1
2      2,453.18   y 74.16, MY      y 626.16, MX     read 0-1
3      926.90     y 1,254.06, R0   y 1,806.06, MX   read 2-3
4      1,690.04   y 1,254.06, R0   y 1,806.06, MX   read 2-3
5      2,453.18   y 1,254.06, MY   y 1,806.06, MX   read 2-3
=====  =========  ===============  ===============  ============

The R0 macros of the east column are mirrored (MY), which moves their clk1
pin from the north-east to the north-west corner, 346 um nearer the
clk_core pin. The MX rows stay MX, because R180 would put clk0 about
400 um further away. The column gaps are 80 um, and the field stands
150 um east of the keep-out: at the plan's 300 um the east rows within the
cell reach held 373,000 um2 for 319,000 um2 of drain, block manager and
repair, which placement cannot reach.

Channel budget
--------------

The read and write channels are sized to 65% of their tracks and the top
margin takes the rest of the core height, so that the field stays near the
clk_core pin. The column gaps carry the clock, the write pins that face
them and the scan hops.

==============  =========  ======  =====  ======
Channel         Height     Tracks  Nets   Plan
==============  =========  ======  =====  ======
bottom margin   63.28 um   157     53     33.8%
read 0-1        135.46 um  337     213    63.2%
write 1-2       211.36 um  535     346    64.7%
read 2-3        135.46 um  337     213    63.2%
top margin      353.24 um  910     53     5.8%
gap 0-1         80.00 um   171     35     20.5%
gap 1-2         80.00 um   171     35     20.5%
==============  =========  ======  =====  ======

On the global routes of the first pass no channel edge is over 80% of its
tracks; the widest is the south read channel at the field's east edge,
72.7% (channel report, run 032).

Regions and pins
----------------

The placement regions come from the same table as in ``salida_agg``: west,
east, the five channels, the AHB register box at the mouth of the write
channel, and one box a pair over the read pins of its two macros, which
holds that pair's 64 read registers. Global placement keeps every cell on
its side.

The pins are placed by side from the port names, ``clk_core`` first,
since the clock reach counts from it.

=========================================  ======  ======================
Ports                                      Edge    Range
=========================================  ======  ======================
``ing_*``                                  west    y 993 to 1,593 um
``axis_*``                                 east    y 71 to 571 um
``ahb_*``                                  north   x 388 to 922 um
``clk_core``, ``clk_ts``, resets,          south   x 796 to 956 um,
``div_sync``, ``scan_*``                           ``clk_core`` at 836.51
=========================================  ======  ======================

Clock reach
-----------

=========================================  ============  ============  ==================
Figure                                     First pass    Candidate     Limit
=========================================  ============  ============  ==================
farthest macro clock pin (pair 5 high,     4,077 um      4,084 um      4,200 um
clk1)
farthest register outside the field        3,392 um      3,991 um      4,000 um (cell reach)
=========================================  ============  ============  ==================

The first pass's register limit was the plan's 3.4 mm. The clock budget,
calibrated on the first pass's routed arrivals, puts the latest register at
3.2 ns at 4.11 mm and the latest macro pin at 4.21 mm (specification,
reach budget). The east rows now end at 4.0 mm, which the floorplan check
holds every register outside the field to. The candidate figures are those
of the release build of commit 9e2962f (run 033).

East region
-----------

The drain, the output FIFO, the block manager and the minimum free count
stand east of the field, in rows from the field's east edge (with its halo)
to the core's east edge that end 4.0 mm from the clk_core pin.
``make region-report`` gives the density on the detailed placement and the
global-route wires against the router's real tracks in every gcell of the
region, and fails where a gcell is over its tracks or the density is over
that of salida_agg's east region in release 1.3 (0.355, measured the same
way).

==================================  ===========  ===========
Figure                              First pass   Candidate
==================================  ===========  ===========
rows end from the clk_core pin      3.4 mm       4.0 mm
free rows                           511,000 um2  942,000 um2
density after detailed placement    0.614        0.335
worst gcell, horizontal / vertical  84% / 88%    69% / 77%
gcells over real tracks             0            0
gcells over adjusted tracks, H / V  96 / 115     10 / 14
widest channel edge                 72.7%        56.2%
utilization                         45.92%       45.93%
==================================  ===========  ===========

The top margin over the field keeps rows only in a band of 65 um above the
macros (``TOP_MARGIN_ROWS``), which saves the taps of 103 rows, about what
the longer east rows add.

Checks
------

``scripts/check_floorplan.py`` holds the placed and the final layout to
these figures: utilization, keep-out, the die against the plan and its
3:2 shape, the macro count, columns, gaps and orientations, the pins within
their ranges, the read registers within their pair's channel, the clock
reach, the scan chains and the routing layers. Each check that was added
for the derivative was seen to fail once on a changed input, and the
cases ``tests/cases/channels/narrow_column_gap.json`` and
``short_read_channel_64.json`` make the channel budget fail.
