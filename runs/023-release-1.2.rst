023 Release 1.2
===============

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` ran on a clean clone
of commit a47367e, with an empty build folder and the lock beside it, and
then ``make handoff NUM_CORES=4``. ``make signoff`` took 31 minutes
(1,854 s) and ended with exit 0.

What it did
-----------

* ``make release-1.0`` rebuilt release 1.0 from commit 261b8de under
  ``build/release-1.0``. Its final DEF has the SHA-256 of run 017
  (1935e006...).
* The flow rebuilt release 1.2 to GDS. On the placement estimate of the
  tree stage the latest clk_core sink came at 2.937 ns (late derate, a
  pool read register) and the earliest at 2.355 ns (early derate), under
  the 3.0 ns at which routing may start; routed, the latest is 3.072 ns. Its final DEF (3b2311f3...) equals
  that of the recorded sign-off of run 021, and every sign-off figure
  equals the recorded one.
* The project's own checks passed::

     clock_report: every figure within its limit
     floorplan check: pass, 0 failures
     reset_xcheck rtl phase 0..3: PASS
     reset_xcheck salida_agg phase 0..3: PASS
     scan_shift: PASS (512 bits through 8 chains, longest 1797, 1861 shifts)

* The sign-off run, with the release bars::

     PASS  frozen       4 of 4 items passed
     PASS  clocks       16 of 16 items passed
     PASS  mutants      2 of 2 items passed
     PASS  record       18 of 18 items passed
     SIGNOFF PASS salida_agg: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

=============================================  ===============================  ==============
Figure                                         Release 1.2 (this run)           Release 1.1
=============================================  ===============================  ==============
Setup, func and shift, slow corner             +1.148 ns, +15.377 ns            +0.810, +14.647
Hold, func and shift, fast corner              +0.114 ns, +0.056 ns             +0.095, +0.066
clk_core insertion, slow and fast              3.072 ns, 1.140 ns               3.178, 1.160
clk_fab and clk_smp insertion, slow            2.962 ns, 2.843 ns               3.111, 2.997
clk_core skew, slow and fast (and in shift)    0.437 ns, 0.179 ns               0.380, 0.140
Worst crossing difference, slow and fast       0.349 ns, 0.147 ns               0.177, 0.065
Clock-pin slew, typical corner                 137.2 ps                         145.3 ps
Level count, every region                      6, as the table                  no regions
Clock cells                                    2,359, 36,481 um2                2,892, 22,309
Clock network power of the workload            14.13 of 122.45 mW (11.5%)       9.53 of 117.49
IR drop                                        0.084%                           0.084%
Utilization                                    45.14%                           44.61%
Coverage, lines and branches                   99.36%, 97.14%                   99.36%, 97.14%
Mutants, general and control                   30 of 30, 20 of 20               30 of 30, 20 of 20
=============================================  ===============================  ==============

The clock figures are the clock report's on the extracted layout, the
rest the sign-off's. The clock cells and their area come from the clock
report's list, the power from sign-off's ``clock_power_mw``. The release
1.1 figures are those of run 020, and its clock cells were counted with
the same report on its final netlist.

Mutant 109 of release 1.0 (``agg_pool.sv:88``, the even lane's pool write
enable of bank pair 0 stuck at 1, which survived there) is mutant 110 of
this run and is caught by ``uneven``::

   110,control,caught,test=uneven,"rtl/agg_pool.sv:88: u_pool.even_valid_q stuck at 1 ..."

The frozen check compares the ports, pins, pin order and outline with the
final DEF of release 1.0 and passes.

Level count
-----------

The clock report counts six cells from the pin to each of the 13,485
sinks, in all nine regions of ``scripts/clock_levels.tcl``. It was seen
to fail once on a layout with a region off the table: the final netlist
of this layout with one clkbuf_4 put in front of ``clock_leaf_drain_0``,
read with the same parasitics::

   func slow levels drain - 6 FAIL
   func slow level-sinks drain:6 2981 - info
   func slow level-sinks drain:7 11 - info
   clock_report: FAIL

Hand-off
--------

``make handoff`` wrote the release 1.2 views into ``build/handoff`` (GDS,
abstract LEF, timing views per corner, both netlists, SPEF per corner,
SDC per mode and corner, and the clock reports with the level count) and
read each of them back in 373 s::

   handoff: every view written and read
   make handoff exit 0 after 373 s

Not done in this run: the robustness copies, which are run 022, where five
of eight did not route.
