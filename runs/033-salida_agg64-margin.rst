033 salida_agg64: margin at the clock plan (review rows T1 to T5)
==================================================================

The first pass of salida_agg64 (run 032) signed off with little margin:
clk_core skew 0.567 ns in the clock report and 0.594 ns in the sign-off
clock check, worst setup +0.306 ns in the flow and +0.396 ns in sign-off,
and the block manager and drain packed into the south-east corner. This
record covers the builds that looked for the causes and the fixes that
were kept. The release candidate is the build of commit 53c463e at 8
threads; the build of commit f7e4dde before it failed the sign-off's tap
check (below). The exploratory builds of the clock tree and of the east region
ran at 4 threads in copies of the tree, so their figures differ from the
8-thread ones by a few tens of ps.

T2: the worst setup path
------------------------

``make LEVEL=salida_agg64 worst-paths`` reports the worst setup endpoints
in func at the slow corner with each path's time in logic, in buffers and
in wire, its largest fanout, and the length that it runs from cell to cell
against the straight line from its start to its end
(``scripts/path_breakdown.py``). On the layout of run 032::

  Slack   Logic  Buffers     Wire   Fanout  Length um  Straight um  Endpoint
  +0.306  4.884  6.611 (16)  0.421  4       4667       38           u_blocks.g_lane[0].count[6]
  +0.517  3.118  0.897 (3)   0.041  10      755        723          u_drain.fifo_count[2]
  +0.636  9.158  2.322 (6)   0.039  13      927        86           u_blocks.g_lane[0].ready[27]
  +0.808  6.223  4.858 (13)  0.153  10      2844       2824         u_blocks.g_lane[1].next_block[15][5]

The count path starts at bit 0 of lane 0's free count, 38 um from its end.
Synthesis shares the inverted count bits between the counter and the
minimum free count (``u_min_free``), which stood west of the field because
the AHB slave reads its result. The placer put the shared inverter beside
the comparator, so the bit ran 2.2 mm across the field and back through 16
repair buffers: 6.6 ns of buffers for 4.9 ns of logic. The minimum free
count compares the counts in every cycle and its result is a status value
read in a clk_fab cycle, so it belongs beside the counters.
``EAST_UNITS = u_min_free`` puts it east with the block manager. The nets
that cross the field stay 14 (its result in place of the counts), the RTL
is unchanged, and on the routed layout of that change alone the worst setup
went to +0.886 ns in the flow and +1.077 ns in sign-off, on the FIFO count
behind ``axis_tready``.

On the candidate of commit f7e4dde the worst endpoints were the timestamp's
Gray to binary conversion::

  Slack   Logic  Buffers     Wire   Fanout  Length um  Straight um  Endpoint
  -0.036  8.489  3.760 (13)  0.006  6       313        231          u_timestamp.timestamp[0]
  -0.002  8.800  3.384 (12)  0.001  6       202        127          u_timestamp.timestamp[18]
  +0.405  8.693  3.092 (11)  0.001  6       189        116          u_timestamp.timestamp[19]
  +0.499  9.162  2.378 (6)   0.030  15      818        67           u_blocks.g_lane[0].ready[27]

and on the candidate of commit 53c463e::

  Slack   Logic   Buffers     Wire   Fanout  Length um  Straight um  Endpoint
  +0.295  3.079   1.202 (3)   0.013  11      480        443          u_drain.fifo_count[2]
  +0.306  10.153  1.791 (5)   0.029  18      867        40           u_blocks.g_lane[0].ready[27]
  +0.341  8.606   3.095 (12)  0.002  5       254        108          u_timestamp.timestamp[18]
  +0.348  8.461   3.254 (12)  0.002  5       275        154          u_timestamp.timestamp[0]

These are flow figures on the extracted layout (the report times the
constraints alone; the flow's own final report, which counts the AXI
ports from their registers' mean arrival, gives +0.180 ns on the FIFO
count). On f7e4dde the sign-off slack check read +0.272 ns at the slow
corner. The timestamp paths are compact (200 to 300 um), and their time is
in logic and in slew buffers. The RTL forms the conversion as a
six-level prefix tree, but synthesis maps it into a chain of about 26
gates, and synthesis's own report gives the clock as met "with 0.27 ns to
spare, by an estimate of the layout" on exactly this path. Placement then
puts 11 to 13 buf_1 slew buffers into the chain (3.1 to 3.8 ns), where a
larger driver would do. The conversion's slack after placement moved
between 0.18 and 0.90 ns over the builds of this run with no change of its
own, which is the margin that it lacks. The fix belongs in synthesis (a
delay-oriented map of this cone) or in the RTL (a register in the
conversion), and neither was made here: the synthesis change moves every
cell of the netlist and the RTL change reaches salida_agg. The FIFO count
behind ``axis_tready`` (3.1 ns of logic after 7.33 ns of port budget) and
the block manager's ready flags (10 ns of logic) are the other endpoints
within 0.4 ns. The +0.667 ns target of the plan is missed and listed.

Setup repair before detailed routing
------------------------------------

With the conversion's slack after the tree at 0.129 ns, inside the 0.25 ns
that setup repair aims for before routing (the margin plus 1 to 1.5% of the
period for the wires to come), the router's repair sized every cell of the
design together: 18,450 cells resized, 7,697 buffers removed and 10,861
added, 1.0 point of utilization. The weaker drivers it left broke the slew
limit once routed, and the post-route design repair buffered them again
across the status counters' increment chains, which have 10 ns of logic::

  eco round 1: setup 1.000 ns before design repair, -0.022 after, 0.598 after setup repair
  eco round 3: setup 0.277 ns before design repair, 0.264 after, 0.284 after setup repair

That build ended at +0.278 ns (``u_status.drop_samples``) with 46.33%
utilization. ``REPAIR_FAILING_PATHS_ONLY = 1`` keeps setup repair before
detailed routing to the cells of the failing paths (``tools/tools.mk``
maps it to the router's option); it then changed 2 cells after the tree,
and the build ended at 45.96% with the status counters at +0.6 ns or more.
Also tried and not kept: taking out no buffers in that repair
(``-skip_buffer_removal``), which still sized 23,103 cells and ended at
46.63%, and a post-route repair that aims at 0 when a round starts with a
miss, whose third round then lost 0.4 ns.

T1: clock skew
--------------

The west region came 0.2 to 0.3 ns later routed than on the placement
estimate. The cause is the capacitance of the wire, not its length: the
global routes of the west hops are at most 6% longer than the Steiner
estimate and the routed wires at most 3%, and every trunk net keeps the 2W
rule on met3 and met4. Over the lanes and records the extracted west nets
carry 1.8 to 2.1e-4 pF/um, 20 to 40% above the placement estimate, and 39%
of ``clock_hop_west``'s 0.209 pF is coupling to signal nets. The drain
trunk along the sparse south margin extracts 25 to 30% below the estimate
(4-thread build before the change):

===================  ============================  ===========================  =============
Net                  Length um, est. / GR / route  C pF, est. / GR / route      Routed C a um
===================  ============================  ===========================  =============
clock_hop_west       1085 / 1152 / 1102            0.155 / 0.213 / 0.209        1.90e-4
clock_hop_west_0     928 / 980 / 953               0.161 / 0.198 / 0.192        2.01e-4
clock_region_west_1  1201 / 1297 / 1218            0.181 / 0.222 / 0.200        1.64e-4
clock_hop_margin     945 / 952 / 982               0.183 / 0.185 / 0.131        1.33e-4
clock_root_drain     960 / 987 / 1012              0.184 / 0.188 / 0.144        1.42e-4
===================  ============================  ===========================  =============

A spacing rule of four pitches on the trunk (tried, not kept) took
``clock_hop_west`` down only 6%, raised the west drivers' capacitance with
the wider wire, and added 66 global-route edges over capacity. The fix
drives less wire per cell: a west part driver takes three taps
(``CTS_WEST_TAPS_PER_DRIVER``), which halves its longest net.

The early ends were pair 0's read registers beside the pin and the drain's
nearest registers, on leaves that no slower step keeps within the leaf
slew bound. The routed balance now also steps the field's and the drain's
region drivers, ahead of their taps (``CTS_ROUTED_DRIVERS``). A record
driver takes eight taps instead of twelve (``CTS_RECORD_TAPS_PER_DRIVER``):
with twelve the widest records' taps saw 0.5308 ns of slew in the sign-off
extraction, and the sign-off electrical check failed on the build with the
minimum free count moved east. Two more faults were found on the way:

* A read register that repair upsized in a full read channel was legalized
  350 um from its leaf, into the east region, and came at 3.357 ns on the
  estimate. The displaced-register step now covers the field's leaves too
  (``CTS_REATTACH_FIELD``); its first version also moved macro clock pins,
  whose cell origin lies far from the pin, and put them at 4.08 ns, so
  macros are left out.
* With the east region to 4.0 mm the north drain point's hop drove 1.37 mm
  from the one margin point, over the 1.3 mm hop. Each drain point now has
  its own margin hop halfway along what is left after the shared hop
  (``CTS_DRAIN_PART_HOPS``), with three drain points.

T3: reach budget
----------------

``scripts/clock_budget.py --calibrate`` scales the budget's hop cost so that
it meets the latest routed arrival at the farthest sink of each kind, and
gives the reach at which the scaled budget comes at 3.2 ns, the plan's 3.3 ns
less 0.1 ns. On run 032 and on the release candidate:

==========  ==================  ===================  ============  =======  =======
Sinks       Layout              Farthest, latest     Budget there  ns a mm  Reach
==========  ==================  ===================  ============  =======  =======
registers   run 032             3,392 um, 2.979 ns   3.105 ns      0.461    4.11 mm
macro pins  run 032             4,077 um, 3.155 ns   3.085 ns      0.521    4.21 mm
registers   build f7e4dde       3,991 um, 3.078 ns   3.303 ns      0.437    4.20 mm
macro pins  build f7e4dde       4,084 um, 3.103 ns   3.088 ns      0.505    4.38 mm
registers   release 9e2962f     3,991 um, 2.981 ns   3.303 ns      0.410    4.20 mm
macro pins  release 9e2962f     4,084 um, 3.140 ns   3.088 ns      0.516    4.26 mm
==========  ==================  ===================  ============  =======  =======

The near regions are balanced to the far ones, so a fit over all regions
would measure the balance rather than the wire. The 0.1 ns margin leaves
0.3 ns to the 3.5 ns limit, more than the 0.26 ns by which release 1.3's
copies moved a clock figure. The floorplan check now holds every register
outside the field to ``CELL_REACH`` where a level sets it, and the east rows
end at 4.0 mm, inside the 4.11 mm of run 032's calibration.

T5: the east region
-------------------

``make region-report`` measures the east region, from the field's east edge
(with its halo) to the core's east edge. On the detailed placement it gives
the density, the area of the cells (taps, fill and decap left out) over the
rows less their taps. On the global routes it gives, for each gcell of the
region within the cell reach, the wires against the router's real tracks
per direction, with the tracks that the layer adjustments hold back taken
out of the usage (``h_reserve`` and ``v_reserve`` in the congestion map).
It fails where a gcell carries more wires than it has tracks, or where the
density is over ``EAST_DENSITY_LIMIT``. ``make region-report-case`` feeds it
one gcell three wires over its tracks (``tests/cases/regions``) and passes
only if it fails. Measured the same way, salida_agg's east region in release
1.3 holds 245,215 um2 of cells over 690,780 um2 of free rows, a density of
0.355, which is the limit.

===========================  =======  ====================  ==========================  ===========  ===========  ===========
Build                        Density  Wires / tracks, H, V  Over real / adjusted, H, V  Widest edge  Utilization  Setup, flow
===========================  =======  ====================  ==========================  ===========  ===========  ===========
run 032, 3.4 mm              0.614    42.4%, 38.8%          0, 0 / 96, 115              72.7%        45.92%       +0.306
3.4 mm, new tree, 8 threads  n/a      n/a                   n/a                         92.4%        46.04%       +0.902
3.7 mm                       0.432    n/a                   n/a                         73.5%        46.0%        -1.308
4.1 mm, old tree, 4 threads  0.313    30.9%, 29.9%          0, 0 / 27, 45               67.4%        46.15%       +0.659
4.0 mm, whole-design repair  0.336    30.4%, 26.7%          0, 0 / 52, 104              64.2%        46.33%       +0.278
4.0 mm, candidate f7e4dde    0.336    30.3%, 27.2%          0, 0 / 27, 49               62.8%        45.96%       -0.036
4.0 mm, candidate 53c463e    0.335    30.1%, 27.1%          0, 0 / 3, 11                56.2%        45.94%       +0.180
===========================  =======  ====================  ==========================  ===========  ===========  ===========

At 3.4 mm the triangle that the cell reach leaves in the south-east corner
holds the drain and block manager at 0.61, and with the new tree 62 read
registers that repair upsized could not be legalized in their read
channel. They went east of the field, and the south read channel's east
edge came to 92.4% of its tracks. At 3.7 mm and with the old repair the
status counters' paths lost 1.3 ns in the post-route design repair. With
the rows to 4.0 mm the region holds the cells at 0.335 (0.349 after
global-route repair), the worst gcell is 68% horizontal and 73% vertical
of its real tracks, and the widest channel edge is 56.2% (candidate
53c463e). A placement box
for the timestamp unit was also tried at 4.0 mm; global routing then
failed near the field's east edge and the box was dropped.

The rows east of the field add 14,000 taps at 4.0 mm. To keep the
utilization, the top margin over the field keeps its rows only in a band
of 65 um above the macros (``TOP_MARGIN_ROWS``): in run 032 its 346 um held
323 buffers, all but 12 within 50 um of the macros, among 10,176 taps.

The placement and congestion pictures of run 032 are
``doc/salida_agg64/placement_run032.png`` and ``congestion_run032.png``;
those of the candidate are ``doc/salida_agg64/placement.png`` and
``congestion.png`` (89 horizontal and 111 vertical gcells over adjusted
capacity, against 119 and 125).

Release candidate
-----------------

The sign-off's electrical, slack and clocks checks passed on the build of
f7e4dde (setup +0.272 ns, hold +0.111 ns, skew 0.452 ns in the clock
check, clock-pin slew 133.8 ps), but the placement check of the record run
failed::

  FAIL  placement    3 of 4 items passed
        fail taps: 9 cells lie on a well with no tap cell (LEF class CORE WELLTAP):
        _23280_ at (3152.38, 1678.24), ...

The macros and the cell reach cut the rows beside the field's east edge
into pieces of 11 to 22 um, and the two under the 14 um tap distance took
no tap. Such pieces are now removed (``DROP_UNTAPPED_ROWS``, 2 pieces),
which is the candidate of commit 53c463e. The change moved the placement,
and with it the figures below; its sign-off figures are those of the
release run (run 035).

=====================================  ====================  ==================  ==================
Figure (flow and clock report)         Run 032               Build f7e4dde       Candidate 53c463e
=====================================  ====================  ==================  ==================
Setup func slow, flow                  +0.306 ns             -0.036 ns           +0.180 ns
clk_core skew routed, func / shift     0.567 / 0.567 ns      0.401 / 0.426 ns    0.536 / 0.536 ns
clk_core insertion routed / estimate   3.202 / 2.982 ns      3.103 / 3.164 ns    3.197 ns / n/a
clk_fab, clk_smp insertion             2.954, 3.042 ns       2.911, 3.127 ns     3.040, 3.035 ns
Crossings slow / fast                  0.309 / 0.153 ns      0.235 / 0.108 ns    0.212 / 0.109 ns
Channel plan / widest edge             64.7% / 72.7%         63.2% / 62.8%       63.2% / 56.2%
East region worst gcell, H / V         84% / 88%             72% / 78%           68% / 73%
Utilization                            45.92%                45.96%              45.94%
East density, placement                0.614                 0.336               0.335
=====================================  ====================  ==================  ==================

The two 4.0 mm builds differ only by the two row pieces, and their skew
differs by 0.135 ns: the late end of 53c463e is a record leaf already at
clkbuf_16 (3.197 ns) and the early end a read register of pair 2 at
2.661 ns, which the routed balance could not slow within the leaf bound.
That spread is what the robustness copies measure (run 034).

The first copy of 53c463e (pin_x_5nm) failed the sign-off's electrical
check on a record hop: 0.5193 ns of slew at ``clock_region_records_9/A``
at the slow corner, against 0.5 ns. A record hop now drives at most six of
the 22 record drivers, not eight (commit 9e2962f), and that build is the
release build of runs 034 and 035. The candidate
misses the plan's 0.45 ns skew and +0.667 ns setup; shift skew equals func
skew. salida_agg's final DEF stays 6475c801... with every change of this
run (``make final`` rebuilt at 8 threads after each change of a shared
script).
