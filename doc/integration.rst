Salida-AGG integration notes
============================

Salida-AGG is the stream aggregator of the recorder's acquisition chip, a
hard block in sky130hd with its SRAM macros inside. It is built at two
levels from one RTL, and the chip uses one of them (`Levels`_):

* ``salida_agg``, 3,273.0 x 2,182.0 um with eight SRAM macros, serves 56 of
  the recorder's 64 channels (0 to 55).
* ``salida_agg64``, 3,882.0 x 2,588.0 um with twelve SRAM macros, serves
  all 64.

These notes give what the chip team needs to place, clock, reset, power
and time either block. The ports and registers are specified in the
interface specification. Release 1.3 is the current release of
``salida_agg``, and release 2.0 is to hold both levels, built from the RTL
with the AHB read data repair (`Releases`_). Release 1.3 keeps the
outline, keep-out, ports, pins, pin order and power grid of release 1.0,
and the RTL and function of release 1.2.

The outline, pin, latency and port-register tables are read from each
level's build by ``scripts/integration_tables.py`` (for example
``--flow build/salida_agg64/flow --design salida_agg64``). It takes the
outline from the floorplan and the final DEF, the pins from the final
DEF, and the latencies from the clock report (``make clock-report``,
``make LEVEL=salida_agg64 clock-report`` for the derivative). The figures
of both levels come from their builds of commit 435989b (run 039). The
IR drop figures come from the sign-off run named with them. ``make
handoff`` writes the views of both levels (`Levels`_).

The floorplan of release 1.3 is derived from a channel budget, and its
clock tree is balanced again on the routed layout, so its latencies differ
from those of release 1.2 (clk_core 2.634 to 3.072 ns at the slow corner,
run 023).

Levels
------

Two blocks are built from one RTL with the same function, and the chip
uses one of them. Both have the same ports, with the same names, widths,
clocks and pin sides, the same registers and the same block format.

=======================  ====================================  ====================================
Item                     ``salida_agg``                        ``salida_agg64``
=======================  ====================================  ====================================
recorder channels        0 to 55 (groups 0 to 6)               all 64 (groups 0 to 7)
SRAM macros              8                                     12
outline and pins         those of release 1.0                  its own
views                    ``salida_agg.v``, ``.lef``, ``.gds``  ``salida_agg64.v``, ``.lef``, ``.gds``
Liberty                  ``salida_agg_slow``, ``_fast``        ``salida_agg64_slow``, ``_fast``
``make handoff`` writes  ``build/handoff``                     ``build/salida_agg64/handoff``
=======================  ====================================  ====================================

Every view carries the name of its level (the netlist's module, the LEF
macro, the Liberty cell and library and the GDS top cell), so that the
chip's flow can tell the two blocks apart. Instance names in the netlist
of ``salida_agg64`` start with ``u_agg.``, because its top holds
``salida_agg`` at 64 channels as one instance. Firmware can tell the
levels apart by the CHANNELS field of the ID register (interface
specification, section Levels).

``salida_agg64`` is larger than ``salida_agg``, so its outline, keep-out
size and pin positions are its own and not those of release 1.0. Its pins
stand on the same sides as those of ``salida_agg``, placed evenly along
each side's range, and its outline is derived from its synthesized
netlist and frozen at its RTL freeze. The outline, pin, clock and port
timing sections give both levels. The IR drop and scan figures are those
of ``salida_agg``.

Channels
--------

The decimators send one word of eight samples per clk_smp cycle with a
3-bit group index. Sample ``i`` of a word of group ``g`` is channel
``8g+i``. Groups 0 to 6 carry channels 0 to 55, which ``salida_agg``
codes and sends. At ``salida_agg`` a word of group 7 (recorder channels
56 to 63) is dropped and counted in DROP_WORDS, so those eight channels
need another path on the chip. ``salida_agg64`` codes group 7 as well,
and its DROP_WORDS stays 0. Even channels are coded in one lane and odd
channels in the other, and the drain alternates between the lanes
whenever both have a block.

Pins and floorplan
------------------

Each level has its own outline. The core is the die less a ring of about
10 um, and the keep-out takes the south-west corner of both.

============================  ===========================================
Item                          ``salida_agg``
============================  ===========================================
Die                           3,273.0 x 2,182.0 um
Core                          3,252.66 x 2,159.68 um, from (10.12, 10.88)
Keep-out, south-west corner   655.04 x 546.72 um
Rows east of the macro field  end 3,100 um from ``clk_core``
============================  ===========================================

============================  ===========================================
Item                          ``salida_agg64``
============================  ===========================================
Die                           3,882.0 x 2,588.0 um
Core                          3,861.70 x 2,564.96 um, from (10.12, 10.88)
Keep-out, south-west corner   776.48 x 647.36 um
Rows east of the macro field  end 4,000 um from ``clk_core``
============================  ===========================================

Both levels put their pins on the same edges and layers. Places are pin
centres.

=============================================================  =====  =====  =============================================
``salida_agg`` ports                                           Edge   Layer  Place (um from the die's south-west corner)
=============================================================  =====  =====  =============================================
``ing_*``                                                      west   met3   y 1,018.98 to 1,289.62
``axis_*``                                                     east   met3   y 480.42 to 570.18
``ahb_*``                                                      north  met2   x 327.75 to 782.23
``clk_core``                                                   south  met2   x 715.07
``clk_ts``, ``rst_n``, ``ts_rst_n``, ``div_sync``, ``scan_*``  south  met2   x 675.51 to 834.67
``VDD``, ``VSS``                                               top    met5   horizontal straps, 1.6 um wide, 40.8 um pitch
=============================================================  =====  =====  =============================================

=============================================================  =====  =====  =============================================
``salida_agg64`` ports                                         Edge   Layer  Place (um from the die's south-west corner)
=============================================================  =====  =====  =============================================
``ing_*``                                                      west   met3   y 995.18 to 1,591.54
``axis_*``                                                     east   met3   y 74.46 to 567.46
``ahb_*``                                                      north  met2   x 391.23 to 918.85
``clk_core``                                                   south  met2   x 836.51
``clk_ts``, ``rst_n``, ``ts_rst_n``, ``div_sync``, ``scan_*``  south  met2   x 800.17 to 952.89
``VDD``, ``VSS``                                               top    met5   horizontal straps, 1.6 um wide, 40.8 um pitch
=============================================================  =====  =====  =============================================

The south-west corner is kept out for the chip PLL, at the size given in
the outline tables. The block puts no cells, routes, straps or pins there
on any layer, and the abstract leaves it open, so the PLL may use every
layer in it and route its clock straight to the ``clk_core`` pin, 60 um
east of its edge at both levels. The n-well of the standard cells at the
row ends reaches 0.19 um past the keep-out edge, as it does past every cell
outline, so the PLL's own spacing rules apply from there.

The north-east corner of either block holds no standard cells. East of the
macro field the rows end at the distance from the ``clk_core`` pin given
in the outline tables (Manhattan), to keep the clock tree short. In
``salida_agg64`` that leaves no rows at all east of the field above about
y 1,700 um. The abstract still covers the corner on met1 to met4.

Power
-----

The supply pins are the met5 straps, which run across the core but not
over the keep-out. The chip grid joins them from above. Inside, met4
straps every 56 um feed the met1 rails and join each macro's supply ring.

The block's static IR drop is held to 3% per rail. The sign-off run
computes it at the power of the bench's workload, with 6 mW for each SRAM
macro: 122.6 mW in all (81.3 mW of it in the macros) and a drop of 0.085%
(1.35 mV) in run 039, with the supply fed over all met5 straps
(``salida_agg64``: 173.7 mW, 122.0 mW in the macros, 0.081%). Both are
estimates, since the SRAM has a typical view only. The chip's own drop
adds to the block's, so the chip grid must stay within what is left of
the 3%, and a chip grid that feeds the straps at fewer points sees a
larger drop inside the block.

Clocks
------

``clk_core`` comes from the chip PLL at 75 MHz and ``clk_ts`` from the
recorder time reference at 10 MHz, with no relation between them. Inside
the block, clk_fab (37.5 MHz) and clk_smp (18.75 MHz) are made by clock
gates on clk_core, so their rising edges fall on clk_core rising edges.
The chip fabric and the decimators run on dividers of their own with the
same ratios, and the block's dividers must keep the same phase as theirs.

``div_sync`` sets that phase. It is a clk_core input that must be high in
the clk_core cycle that ends at a rising edge where the chip's clk_fab
and clk_smp rise together. The chip may drive it every fourth cycle, or
only once before ``rst_n`` is released, since the divide counter has no
reset and keeps its phase through ``rst_n``.

The divide counter counts 0, 1, 2, 3 and wraps on clk_core. The block's clk_fab
rises at the clk_core edge that ends a cycle in phase 1 or 3, and its
clk_smp at the edge that ends phase 3. A ``div_sync`` pulse loads the
counter with 0 at the edge that ends the pulse's cycle. In phase 3 that
is the value the counter would reach anyway, so nothing changes. In any
other phase the count starts again from 0, which delays the next rising
edges of the block's clk_fab and clk_smp and never brings them forward.
One clk_fab period then lasts three clk_core cycles (pulse in phase 0 or
2), and one clk_smp period five, six or seven (phase 0, 1 or 2).

The paths that lose time are those at the interfaces, because the fabric
and the decimators keep the phase of their own dividers. After such a
pulse the block's clk_smp rises 1, 2 or 3 clk_core cycles after the
decimators' clock (phase 0, 1 or 2), and its clk_fab one cycle after the
fabric's (phase 0 or 2). An ingest word then has 13.3, 26.7 or 40 ns from
its launch to the port registers instead of 53.3 ns, and the AHB inputs
and outputs have 13.3 ns instead of 26.7 ns. The constraints time these
paths over a full period, so they do not cover this case. While the
block runs, the ingest copy, which follows the same counter, also takes
the word in the port registers a second time, and the decimator word of
the stretched clk_smp period is lost. The offset
stays until a pulse in the right phase moves the counter back. The chip
should therefore set the phase before the block is enabled and then
leave it, or drive ``div_sync`` only in the cycle before its own clk_fab
and clk_smp rise together.

clk_core reaches its registers without a gate. From release 1.2 its tree
is built by script, six cells from the pin to every sink, and the two
divider gates stand at the centre of their own registers, fed by the
clk_core tree. From release 1.3 the post-route ECO balances it again on
the extracted arrivals, and ``salida_agg64`` has the same structure. The
clock report (``make clock-report``) gives these latencies from the
``clk_core`` pin on the extracted layout, for both levels from their
builds of commit 435989b (run 039, ``make clock-report`` and ``make
LEVEL=salida_agg64 clock-report``):

==============================  =================  =================
``salida_agg`` latency          Slow corner        Fast corner
==============================  =================  =================
clk_core registers              2.631 to 2.987 ns  0.953 to 1.124 ns
clk_fab registers               2.711 to 2.746 ns  0.959 to 0.984 ns
clk_smp registers               2.624 to 2.830 ns  0.951 to 1.011 ns
clk_ts registers (from clk_ts)  2.221 to 2.448 ns  0.791 to 0.858 ns
Worst crossing difference       0.235 ns           0.122 ns
Skew in shift, every register   0.363 ns           0.174 ns
==============================  =================  =================

==============================  =================  =================
``salida_agg64`` latency        Slow corner        Fast corner
==============================  =================  =================
clk_core registers              2.739 to 3.182 ns  0.994 to 1.179 ns
clk_fab registers               3.007 to 3.102 ns  1.079 to 1.114 ns
clk_smp registers               2.966 to 3.103 ns  1.072 to 1.122 ns
clk_ts registers (from clk_ts)  2.221 to 2.305 ns  0.783 to 0.825 ns
Worst crossing difference       0.198 ns           0.100 ns
Skew in shift, every register   0.443 ns           0.186 ns
==============================  =================  =================

Release 1.2 reached its latest clk_core register at 3.072 ns at the slow
corner, with 0.437 ns of skew (run 023), and release 1.1 at 3.178 ns, with
0.380 ns (run 020). In func the clk_ts registers now
take clk_ts through two repeaters to the scan clock mux, which stands
among them, so their latency is about 1.2 ns longer than in release 1.1.
clk_ts is asynchronous to the other clocks and has no data port, so this
moves no interface budget.

In shift the clk_ts registers are clocked from clk_core through the scan
clock mux, and their tree is balanced to the clk_core registers, so the
shift skew covers every register and macro clock pin of the level (13,485
in ``salida_agg``).

Port timing
-----------

Each port is timed on its own clock with a budget that is a share of the
clock period, counted from the mean clock arrival at the port registers.
Minimum external delay is 0. Every input is modelled as driven by
``sky130_fd_sc_hd__buf_4`` and every output as loaded with 20 fF.

=========================  =====  ========  ====================  =====================  =====================
``salida_agg`` ports       Side   Clock     Budget                Port registers, slow   Port registers, fast
=========================  =====  ========  ====================  =====================  =====================
``ing_*``                  west   clk_smp   45% of 53.333 ns      2.624 / 2.660 / 2.830  0.951 / 0.968 / 1.011
``axis_*``                 east   clk_core  55% of 13.333 ns      2.803 / 2.827 / 2.902  1.056 / 1.063 / 1.091
``ahb_*``                  north  clk_fab   40% of 26.667 ns      2.711 / 2.727 / 2.746  0.959 / 0.976 / 0.984
``div_sync``               south  clk_core  50% of 13.333 ns      as clk_core
``scan_in``, ``scan_out``  south  clk_core  30% of 40 ns (shift)  as clk_core
``rst_n``, ``ts_rst_n``    south  none      asynchronous
=========================  =====  ========  ====================  =====================  =====================

=========================  =====  ========  ====================  =====================  =====================
``salida_agg64`` ports     Side   Clock     Budget                Port registers, slow   Port registers, fast
=========================  =====  ========  ====================  =====================  =====================
``ing_*``                  west   clk_smp   45% of 53.333 ns      2.966 / 3.013 / 3.103  1.072 / 1.095 / 1.122
``axis_*``                 east   clk_core  55% of 13.333 ns      2.885 / 2.940 / 2.974  1.077 / 1.105 / 1.118
``ahb_*``                  north  clk_fab   40% of 26.667 ns      3.007 / 3.062 / 3.102  1.079 / 1.099 / 1.114
``div_sync``               south  clk_core  50% of 13.333 ns      as clk_core
``scan_in``, ``scan_out``  south  clk_core  30% of 40 ns (shift)  as clk_core
``rst_n``, ``ts_rst_n``    south  none      asynchronous
=========================  =====  ========  ====================  =====================  =====================

Port-register latencies are earliest, mean and latest, in ns from the
``clk_core`` pin. The chip must deliver each interface's clock at the
far end (the decimators, the fabric, the storage controller) with the
same latency as the mean above, or shift its budget by the difference.
The ingest and AXI ports pass through a register next to the pin, except
``axis_tready``, which feeds only the output FIFO's ready logic. HREADYOUT
and HRESP are registers loaded from the unregistered ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready``, so these three inputs have the
longest path inside the block of all AHB inputs.

The hand-off constraints give these delays as numbers, one file for each
mode and corner, because the mean arrival that they count from differs
by 1.7 to 1.9 ns between the corners. They were derived in timer sessions
on the final netlist and parasitics, one corner each: each port's budget
was added to the late and early arrival of its reference register for
-max and -min input delay, and subtracted for output delay. The timer
adds the latency from the ``clk_core`` pin to the clk_fab and clk_smp
gate outputs itself, since those clocks are generated there, so that
latency is taken out of their delays. A last session with the written
files matches the worst setup and hold slack of the original constraints
at every port within 0.1 ps, in both modes at both corners, and
``make handoff`` fails above 1 ps.

The timing views were written with propagated clocks, one corner per
session, from constraints without driving cells. They time ``ing_*`` and
``ahb_*`` against clk_core only, and drop the two exceptions that use
``-through`` or ``-to`` (the ``scan_in`` to clk_ts pair and the clk_ts to
clk_core pair), so the chip must add those and the clock ratios of its
own fabric and decimators.

Resets
------

``rst_n`` resets the clk_core, clk_fab and clk_smp domains, and
``ts_rst_n`` resets the clk_ts domain. Both are asynchronous at the pins
and may be asserted and released in either order. ``rst_n`` is asserted
and released through a two-stage synchronizer in each of its three
domains, and ``ts_rst_n`` asserts the clk_ts domain at once and is
released through a synchronizer on clk_ts.

=============  ==============================  ===========================================
Reset          Minimum low time                Reason
=============  ==============================  ===========================================
``rst_n``      8 clk_core cycles (107 ns)      two clk_smp edges, so every domain sees it
``ts_rst_n``   2 clk_ts periods (200 ns)       the release synchronizer is cleared
=============  ==============================  ===========================================

A reset of ``rst_n`` alone empties the coder lanes, the queues and the
drain, returns every block to the free lists, and clears the counters,
the sequence numbers and the registers. A block that is being sent is cut
off: ``axis_tvalid`` falls without ``axis_tlast``, and the receiver must
discard the partial block. A receiver that frames packets by
``axis_tlast`` sees a packet of more than 17 beats at the next
``axis_tlast``, whose last 17 beats are the next block. The divided
clocks keep running in phase and
the timestamp keeps counting.

A reset of ``ts_rst_n`` alone restarts the timestamp from 0. The core
keeps its last timestamp until it has two agreeing samples of the new
count, so block timestamps can step back across such a reset.

===========================  ==================================================================
After the end of             First access
===========================  ==================================================================
``rst_n``, AHB               a transfer whose address phase ends at the third clk_fab edge at
                             which ``rst_n`` is seen high; earlier ones get a two-cycle ERROR
``rst_n``, ingest            words are used once software has set ENABLE and STATUS.RUNNING is 1
``rst_n``, AXI               ``axis_tvalid`` stays 0 until a block has filled
``ts_rst_n``                 none needed; the new count reaches block headers 3 to 5 clk_core
                             cycles after it first changes
===========================  ==================================================================

Starting and stopping
---------------------

Software starts the block by writing CTRL with ENABLE set, and stops it
by clearing ENABLE. A flush (FLUSH written while ENABLE is 0) closes every
open block, so that a stopped recording leaves nothing behind in the
pool. ENABLE written as 1 takes effect only when the flush has ended and
every queued block has been taken by the drain, and STATUS.ENABLE_PENDING
shows the wait. Words that arrive meanwhile are ignored and not counted,
so the decimators need not stop.

Timestamp
---------

The core timestamp follows the clk_ts count with a lag of 3 to 5 clk_core
cycles (40 to 67 ns), which is less than one clk_ts period.

Scan
----

In mode ``shift`` both ``scan_mode`` and ``scan_en`` are 1 and
``clk_core`` runs at 25 MHz (40 ns). The tester must hold ``rst_n`` high
and ``div_sync`` low while shifting. ``clk_ts`` and ``ts_rst_n`` are not
used in shift.

===========  ===  =====  =============================================
Port         Dir  Width  Function
===========  ===  =====  =============================================
scan_mode    in   1      1 in mode shift, held for the whole test
scan_en      in   1      1 while shifting
scan_in      in   8      chain inputs
scan_out     out  8      chain outputs
===========  ===  =====  =============================================

In shift the clock gates are forced on, so every flop runs on clk_core.
The clk_ts domain is clocked from clk_core through the clock mux, and the
reset synchronizers are bypassed so that ``rst_n`` drives every reset.
The eight chains are stitched by location after the first global
placement. Chain 3 holds 1,797 flops, including the 130 of the clk_ts
branch at its start, and the others 1,667 or 1,668, so a full load takes
1,797 shift cycles (run 039, as in release 1.3). No chain ends on the
first stage of a synchronizer.
``make scan-shift`` passes a pattern through all eight chains of the
final netlist.

Releases
--------

=======  ==========  ===================================================  ==========
Release  ID          Made by                                              Commit
=======  ==========  ===================================================  ==========
1.0      0x00380200  implementation from RTL, signed off in run 017       261b8de
1.1      0x00380201  ECO 1 on the routed database of 1.0, run 020         8d7ae9b
1.2      0x00380201  implementation from the RTL of 1.1, run 023          a47367e
1.3      0x00380201  implementation from the RTL of 1.2 on a channel      033c7df
                     budget, run 031
=======  ==========  ===================================================  ==========

Release 1.3 answers an AHB read whose address phase ends at the second
clk_fab edge at which ``rst_n`` is seen low with OKAY and data 0. The
interface specification has such a read return its register, as the
builds from commit 76297ea on do.

``salida_agg64`` has no release yet. Release 2.0, which is to hold both
levels, is held: the builds of commit 435989b meet every limit and give
SIGNOFF PASS with the release bars (run 039), but their robustness copies
have not been run, and five of the eight copies of the earlier build of
2c6484e failed the sign-off's electrical or slack check (run 037). The
views of both builds can be written with ``make handoff`` for early
integration; ``salida_agg64``'s ID register reads 0x00400201.

Release 1.3 replaces release 1.2 where it sits. It changes only the
layout and the clock tree:

* The RTL, the function and the ID register are those of release 1.2,
  and the outline, keep-out, ports, pins and pin order those of release
  1.0, held by the same frozen check.
* The floorplan comes from a channel budget: the macro field stands
  250 um further east, every macro channel is sized for the nets that
  must cross it, and placement regions keep each unit on its side.
* The clock tree keeps six cells from the pin to every sink, and the
  post-route ECO balances it again on the extracted arrivals, so the
  latencies in `Clocks`_ and `Port timing`_ change.


Release 1.2 replaces release 1.1 where it sits. It changes only the
layout and the clock tree:

* The function and the ID register are those of release 1.1. ECO 1 is
  part of the RTL, and the block is implemented again from it rather than
  patched.
* The outline, the keep-out, the ports, the pins and their order are
  those of release 1.0, which release 1.1 kept. The sign-off
  configuration checks them against release 1.0's final DEF, and the
  abstract has the same shape and pins.
* The clk_core tree is built by script (specification, section Clock
  tree), so the clock latencies in `Clocks`_ change.
* and2_0 is kept out of synthesis and repair, because beside o21ai_0 it
  leaves an npc.2 notch. Releases 1.0 and 1.1 swapped it for and2_1 after
  routing.

Firmware cannot tell release 1.2 from release 1.1 by the ID, since
nothing changes at the ports or registers.

Release 1.1 added one register and a new ID value to release 1.0, by an
ECO on its routed database, with no change of port:

* MIN_FREE at offset 0x01C (RC, reset 0x00400040) holds, for each lane,
  the lowest number of free blocks since reset or the last write to it.
  A write of any value loads both fields with the lanes' present counts.
  In release 1.0 the offset is unmapped and reads 0.
* ID reads 0x00380201. Its version field is 0x0201 (0x0200 in release
  1.0), and its CHANNELS field is unchanged at 56.

The register is specified in the interface specification, section
Registers. Firmware can write MIN_FREE when a recording starts and read
it when the recording ends. The cycle model's worst case at 56 channels
leaves 5 of each lane's 64 blocks free (specification, section Rate and
pool budget), so a lower reading shows traffic beyond that case.
Firmware that must also run on release 1.0 can read the ID version
before it relies on MIN_FREE. The SRAM wrapper also gained an assertion
(``same_row``) that a lane write and a drain read on one macro never
address the same row, checked in simulation only.

Releases 1.0 and 1.1 are built from their own commits. Check out 261b8de
(release 1.0) or 8d7ae9b (release 1.1) into a clean work tree and run
``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` there. At
8d7ae9b ``make handoff`` writes the views of release 1.1 and ``make
handoff-1.0`` those of release 1.0. The lock check of those commits
compares their locked files with the lock of their own release, so it
fails against the lock of release 1.2. In this checkout ``make release-1.0``
rebuilds the layout of release 1.0 from its commit under
``build/release-1.0``, which the pin table and the frozen check read.
