032 First full pass of salida_agg64
====================================

The derivative went from its RTL to GDS and through one whole sign-off run.
The flow ran at 8 threads from commit 9b0687d (``make LEVEL=salida_agg64
picture``, 6.5 minutes), then ``make LEVEL=salida_agg64 signoff-level``
ran the project's own checks and ``signoff run signoff/salida_agg64.toml``
(45 minutes). The bench of that first sign-off run was the working copy
that became commit 8c34f9e; the second whole run below used the committed
bench. ``salida_agg`` was rebuilt beside it.

What ran
--------

* Synthesis: 36,713 cells with 16,155 registers (36,701 standard cells and
  the 12 macros), against the plan's estimate of about 38,000.
* Floorplan: the outline derived from that netlist, a 3,882.0 x 2,588.0 um
  die with 45.0% planned utilization, frozen in ``flow/salida_agg64.mk``
  and in the sign-off configuration's outline goals (commit 9b0687d).
* Scan (eight chains of 2,003 to 2,133 flip-flops), the scripted clock
  tree, repair in both modes at both corners, routing on met1 to met4, the
  post-route ECO with the routed balance, fill, extraction and GDS.
* Own checks on the final layout: clock report, channel report, floorplan
  check, reset four-state check on the RTL and the final netlist, scan
  shift. Each passed::

     clock_report: every figure within its limit
     nets with guides 59252, edges over 80%: 0
     floorplan check: pass, 0 failures
     reset_xcheck salida_agg64 phase 0..3: PASS
     scan_shift: PASS (512 bits through 8 chains, longest 2133, 2197 shifts)

The sign-off run::

     PASS  lock, design, size, structure, equiv, bench, coverage, crossings,
           antenna, grid, placement, macros, gatesim, parasitics,
           electrical, corners, slack, power, rtl, exceptions, clocks,
           constrained, sdc, routing, ir, mutants, lvs, drc, goals
     FAIL  record: runs/signoff.csv has no row for salida_agg64: run once
           with --record, and commit it
     SIGNOFF FAIL salida_agg64 (not signed off): 29 passed; failed: record;
           not applicable: frozen, rebuilt, levels, faults

The only failure is the missing record of a new level. The figures were
then recorded with ``--only design,bench,size,placement,routing,power,
slack,constrained,exceptions,sdc --record`` on the same layout (commit 03eaa06), and ``make LEVEL=salida_agg64
signoff-level NUM_CORES=8`` ran again from the committed tree, own checks
and the whole sign-off run included (47.5 minutes)::

     PASS  record       18 of 18 items passed
     SIGNOFF PASS salida_agg64: 30 passed; not applicable: frozen, rebuilt,
           levels, faults

The figures of the second run that the table below gives equal the
first's (setup, hold, skew, slew, power, IR drop, coverage, mutants, cells,
wire length).

Figures
-------

===========================================  ==============================  ===============================
Figure                                       salida_agg64                    Source
===========================================  ==============================  ===============================
Cells, synthesized / placed and routed       36,701 / 59,319                 sign-off size and placement
Registers                                    16,155                          sign-off size
Die, utilization of the core less keep-out   3,882.0 x 2,588.0 um, 45.9%     floorplan check, final layout
Setup, func, slow / typical / fast           +0.396 / +3.165 / +4.165 ns     sign-off slack
Setup, shift, slow / typical / fast          +16.729 / +17.568 / +17.867     sign-off slack
Hold, func, fast / typical / slow            +0.113 / +0.216 / +0.509 ns     sign-off slack
Hold, shift, fast / typical / slow           +0.113 / +0.184 / +0.338 ns     sign-off slack
Clock-pin slew, typical                      131.2 ps (limit 150)            sign-off clocks
Power on the workload, clock network         172.9 mW, 17.69 mW              sign-off power (SRAM estimate)
Static IR drop                               0.084%                          sign-off ir (estimate)
Coverage, lines / branches                   99.68% / 97.49%                 sign-off coverage (before scanclock)
Mutants, all / control                       29 of 30 / 20 of 20             sign-off mutants (before scanclock)
Throughput, coded output                     2.0 per cycle, 4.2948 Gb/s      bench ``workload``
===========================================  ==============================  ===============================

The worst setup endpoint in the flow is a block manager free count
(``u_agg.u_blocks.g_lane[0].count[6]``, +0.306 ns in the flow's final
report), ahead of the output FIFO count behind the ``axis_tready`` port
budget (+0.425 ns). At global placement the worst paths were the
timestamp's Gray-to-binary chain (+0.510 ns), the lane's sum update
(+0.681 ns) and the FIFO count (+0.869 ns), all logic depth rather than
distance, and every endpoint met its clock, so no RTL change followed
and the RTL was frozen with the outline.

Clock, slow corner, from ``make LEVEL=salida_agg64 clock-report`` and its
estimate targets on the same build:

================================  ============  ============  ============
Figure                            Placement     Global        Routed,
                                  estimate      routes        extracted
================================  ============  ============  ============
clk_core insertion                2.982 ns      3.342 ns      3.202 ns
clk_fab, clk_smp insertion        2.643, 2.989  2.992, 3.232  2.954, 3.042
clk_core skew, func and shift     0.367, 0.400  0.544, 0.544  0.567, 0.567
worst crossing, slow / fast       0.348, 0.195  0.385, 0.206  0.309, 0.153
level count                       6 everywhere  6             6
================================  ============  ============  ============

The routed arrivals by region (earliest and latest sink, ns):

=============  =============  ============
Region         Slow           Fast
=============  =============  ============
drain          2.655, 2.979   1.004, 1.123
field south    2.635, 3.155   0.981, 1.168
field middle   2.854, 3.013   1.051, 1.113
field north    2.746, 3.145   1.022, 1.178
west           2.842, 3.202   1.050, 1.192
records        2.829, 3.151   1.015, 1.149
registers      2.849, 2.954   1.011, 1.063
ingest         2.855, 3.042   1.028, 1.094
ts (func)      2.368, 2.488   0.834, 0.884
=============  =============  ============

The placement estimate met the gate for detailed routing (latest clk_core
sink 2.982 ns against 3.0, divided clocks 2.989 ns against 3.7, no
global-route edge over its real track count). The routed skew of 0.567 ns
is within the 0.6 ns limit and over the plan's 0.45 ns: the early ends are
the read registers of pair 0 beside the pin (2.635 ns) and the drain's
nearest registers (2.655 ns), the late end the west region (3.202 ns),
which global routing moved 0.3 to 0.4 ns later, as it moved salida_agg's
west region by 0.29 ns. The sign-off clock check reads 0.594 ns of skew
over its own set of registers.

Channels and macro paths
------------------------

Every channel plan is within 70% (widest the write channel at 64.7%, the
column gaps at 20.5%), and on the global routes the widest channel edge
is the south read channel at the field's east edge, 72.7% of its tracks.

The read data of every macro is registered in its read channel (384
registers, none outside its pair's box). ``make LEVEL=salida_agg64
macro-paths`` gives the half-cycle paths from the macros to those
registers on the final layout, slow corner, flow extraction; the SRAM has a
typical view only, so these are estimates:

=====================  =================  =======================
Macro                  salida_agg64       salida_agg (release 1.3)
=====================  =================  =======================
west column (pairs 0   +4.212 ns worst    pair 0 +3.376,
and 3)                                    pair 2 +2.667 ns worst
every macro            +4.212 to +4.723   +2.667 to +4.288
=====================  =================  =======================

The west column's paths keep 4.2 ns, where registers in the south-east
corner would have left the unregistered data 2.8 to 4.0 mm to cross
(design review Z3).

salida_agg
----------

From the same commits, ``make final NUM_CORES=8`` rebuilt ``salida_agg``
from its new RTL. Synthesis gave the release 1.3 netlist byte for byte
(sha256 1ce6dd7a...), every stage ran again on the changed scripts, and
the final DEF has the SHA-256 of release 1.3 (6475c801...); the GDS stage
found its inputs unchanged. ``make equiv-1.3`` proves the netlist equal to
the release 1.3 RTL taken from commit 033c7df (EQUIVALENT, exit 0, in CI).
Its sign-off of run 031 therefore stands for this layout.

Open
----

* clk_core skew 0.567 ns routed against the plan's 0.45 ns, and the
  latest sink 18 ps inside the 3.0 ns gate on the estimate.
* Registers east of the field reach 3.39 mm from the clk_core pin against
  the budget's 3.28 mm; the floorplan check holds them to the plan's
  3.4 mm.
* Clock power is 17.69 mW of 172.9 mW, an estimate since the SRAM has a
  typical view only, against the plan's 10.5 mW of release 1.3, which
  release 1.3 missed too (14.15 mW).
* The whole runs left one mutant of the derivative alive, the clk_core
  input of the clk_ts scan clock mux inverted. The bench test
  ``scanclock`` (in the run ``ahb, kchange``) was written for it after
  the second run: it fails on that mutant put into a copy of the RTL by
  hand, and the sign-off's lock, design, bench, coverage and mutant
  checks then pass at both levels (30 of 30 and 20 of 20 at 64 channels,
  29 of 30 and 20 of 20 at 56) and its gate-level simulation check passes
  at both levels (24 of 24 each). The second whole run's input list
  shows that bench, because the test was written into the tree while the
  run went on; its bench, coverage and gate-level checks had finished on
  the bench of commit 8c34f9e before that.
* ``make LEVEL=salida_agg64 handoff-level`` wrote every view and read it
  back (12 minutes at 4 threads). Robustness copies and the release bars
  of the derivative were not run in this pass.
