038 salida_agg64 at commit 2c6484e: whole sign-off with the release bars
=========================================================================

``make LEVEL=salida_agg64 NUM_CORES=8 SIGNOFF_FLAGS=--release
signoff-level`` ran on the build of run 036 (the flow of commit 2c6484e),
from a work tree at commit ad06e99, which adds the figures that the
record run wrote to ``runs/signoff.csv``. Every stage was up to date, so
the target ran the level's own checks and the whole sign-off. It took
48 min 55 s at 8 threads.

Results
-------

::

  PASS  electrical   19 of 19 items passed, 709 s
  PASS  slack        48 of 48 items passed, 740 s
  PASS  clocks       16 of 16 items passed, 980 s
  PASS  lvs          10 of 10 items passed, 1580 s
  PASS  drc          3 of 3 items passed, 2809 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS salida_agg64: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of run 036: setup +0.763 ns and hold +0.107 ns,
clk_core skew 0.531 ns in the sign-off clock check, clock-pin slew
126.8 ps at the typical corner, 172.9 mW on the workload, static IR drop
0.081% (1.3 mV) on VDD, and no DRC violation. The level's own checks all
pass: the clock report (every figure within its limit), the floorplan
check with the channel table (utilization 45.98%), the channel and east
region reports, the reset four-state check on the RTL and on the final
netlist (four reset phases each), and the scan shift through all eight
chains (512 bits, longest chain 2,133 cells).

Not run
-------

This was not a release run: it ran in the project's build folder rather
than a clean checkout, and on ``salida_agg64`` alone. ``salida_agg`` was
rebuilt with the scripts of commit 6395498 up to its final layout, whose
DEF keeps the SHA-256 of release 1.3 (6475c801...), so its release run
(run 035) stands. The release bars pass, but release 2.0 stays held by the
robustness copies (run 037).

Hand-off
--------

``make LEVEL=salida_agg64 NUM_CORES=8 handoff-level`` then wrote the
views of this build (GDS, LEF, Liberty per corner, netlists, SPEF, SDC
and clock reports) and read each of them back ("handoff: every view
written and read", exit 0, 6 min 28 s). ``salida_agg``'s views were not
written again; run 035 wrote and read back the views of the same layout.
