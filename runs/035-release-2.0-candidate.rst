035 Release 2.0 candidate: whole sign-off of both levels with the release bars
================================================================================

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` ran on a clean clone of
commit 836a31d with an empty build folder and the locked limits beside it.
For each level it rebuilt the layout from nothing (for ``salida_agg`` also
release 1.0's layout, which the frozen check compares with), ran the
project's own checks and the whole sign-off run. Later commits change
documents only. The layouts equal those of the main build folder:
``salida_agg``'s final DEF has the SHA-256 of release 1.3 (6475c801...), and
``salida_agg64``'s (e85727e5...) equals the build of 9e2962f at 8 threads
that runs 033 and 034 measured.

Own checks
----------

Both levels::

  clock_report: every figure within its limit
  nets with guides 49669, edges over 80%: 0          (salida_agg)
  nets with guides 60535, edges over 80%: 0          (salida_agg64)
  region report: pass
  floorplan check: pass, 0 failures
  reset_xcheck ... phase 0..3: PASS                  (RTL and final netlist)
  scan_shift: PASS (512 bits through 8 chains, longest 1797, 1861 shifts)   (salida_agg)
  scan_shift: PASS (512 bits through 8 chains, longest 2133, 2197 shifts)   (salida_agg64)

Sign-off
--------

::

  SIGNOFF PASS salida_agg: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS salida_agg64: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off run of ``salida_agg`` ended with DRC at 2,002 s and that of
``salida_agg64`` at 2,704 s. The whole make call, with both layouts and
release 1.0's, took 93 minutes 45 seconds at 8 threads.

================================  ==============  ==============
Figure (sign-off)                 salida_agg      salida_agg64
================================  ==============  ==============
Setup, slow corner                +1.434 ns       +0.449 ns
Hold, fast corner                 +0.113 ns       +0.112 ns
clk_core skew, clock check        0.439 ns        0.439 ns
Clock-pin slew, typical           135.2 ps        133.9 ps
Power on the workload, estimate   122.8 mW        173.2 mW
Clock network power               14.16 mW        18.39 mW
Static IR drop, estimate          0.085%          0.081%
Record (runs/signoff.csv)         18 of 18        18 of 18
================================  ==============  ==============

``salida_agg``'s figures equal those of run 031, since its layout is
release 1.3's. Its frozen check compares the outline, ports, pins and pin
order with release 1.0's final DEF and passes; ``salida_agg64`` has no
frozen table.

Not a release
-------------

The run meets section 6's sign-off condition for both levels, and ``make
handoff`` in the same clone wrote and read back the views of both levels
("handoff: every view written and read" twice, 10 minutes). Release 2.0 is still not made, because four of
the eight robustness copies of ``salida_agg64`` miss setup in the sign-off
slack check (run 034). Release 1.3 stays the current release.
