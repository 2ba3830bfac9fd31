031 Release 1.3
===============

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` ran on a clean clone
of commit 033c7df, with an empty build folder and the lock beside it, and
then ``make handoff NUM_CORES=8`` in the same clone. ``make signoff`` took
36 minutes, with the robustness copies of run 030 finishing beside it for
the first 15, and ended with exit 0. ``make handoff`` took 4 minutes 28
seconds.

What it did
-----------

* ``make release-1.0`` rebuilt release 1.0 from commit 261b8de under
  ``build/release-1.0``. Its final DEF has the SHA-256 of run 017
  (1935e006...).
* The flow rebuilt release 1.3 to GDS. Its final DEF (6475c801...) equals
  that of the release build of runs 029 and 030 (commit 00558af), and no
  far-register leaf or leaf split was made on this floorplan.
* The project's own checks passed::

     clock_report: every figure within its limit
     nets with guides 49669, edges over 80%: 0
     floorplan check: pass, 0 failures
     reset_xcheck rtl phase 0..3: PASS
     reset_xcheck salida_agg phase 0..3: PASS
     scan_shift: PASS (512 bits through 8 chains, longest 1797, 1861 shifts)

* The sign-off run, with the release bars::

     PASS  lock         3 of 3 items passed
     PASS  frozen       4 of 4 items passed
     PASS  electrical   19 of 19 items passed
     PASS  slack        48 of 48 items passed
     PASS  clocks       16 of 16 items passed
     PASS  drc          3 of 3 items passed
     PASS  lvs          10 of 10 items passed
     PASS  record       18 of 18 items passed
     SIGNOFF PASS salida_agg: 31 passed; not applicable: rebuilt, levels, faults

* ``make handoff`` wrote every view into ``build/handoff`` and read each
  back (``handoff: every view written and read``).

Figures
-------

=============================================  ===============================
Figure                                         Release 1.3
=============================================  ===============================
Setup, func / shift, slow corner               +1.434 / +14.560 ns
Hold, func / shift, fast corner                +0.113 / +0.113 ns
Clock-pin slew, typical corner                 135.20 ps
Power on the workload                          122.77 mW (clock 14.15 mW)
Static IR drop, VSS / VDD                      0.085% / 0.081%, estimate
Cells, synthesized / placed and routed         32,454 / 49,591
Cell area, wire length                         670,294 um2, 3.495 m
Coverage, lines / branches                     99.36% / 97.14%
Mutants, all / control                         30 of 30 / 20 of 20 caught
Equivalence                                    13,469 of 13,469 registers
                                               proved, 100 of 100 outputs
=============================================  ===============================

The clock figures are those of run 029 (clock report of the same layout).
The record check compared the run's figures with ``runs/signoff.csv``, which
holds those that the sign-off's placement, routing, power, slack,
constrained and exceptions checks recorded on the release build of commit
00558af (``--only ... --record``); the bench and size figures are the
candidate's, since the RTL and netlist are the same.
