020 Release 1.1 run
===================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` and
``make handoff-1.0`` on a fresh clone of commit 8d7ae9b, with an empty
build folder and the lock beside it. ``make signoff`` rebuilt release 1.0
from RTL, ran ECO 1 on its database, and ran the own checks and the
release run of the sign-off command on both configurations in 69
minutes at 8 threads.

The rebuilt release 1.0 layout is that of run 017: its final DEF has the
same SHA-256 (``1935e006d215225f...``), and the ECO's final DEF equals
that of run 019 (``59cccb01973cd3e5...``).

::

   clock_report: every figure within its limit
   floorplan check: pass, 0 failures
   reset_xcheck rtl and salida_agg, phases 0 to 3: PASS
   scan_shift: PASS (512 bits through 8 chains, longest 1795, 1859 shifts)
   SIGNOFF PASS salida_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_report: every figure within its limit
   floorplan check: pass, 0 failures
   reset_xcheck salida_agg (ECO netlist), phases 0 to 3: PASS
   scan_shift: PASS (512 bits through 8 chains, longest 1795, 1859 shifts)
   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        16 of 16 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS salida_agg_eco1: 31 passed; not applicable: rebuilt, levels, faults
   MAKE_SIGNOFF_EXIT=0 after 4171 s

=============================================  ===============  ================
Figure (sign-off unless named)                 Release 1.0      Release 1.1
=============================================  ===============  ================
Setup, func and shift, slow corner             +0.810, +14.647  +0.810, +14.647
Hold, func and shift, fast corner              +0.095, +0.068   +0.095, +0.066
Clock-pin slew, typical corner                 135.2 ps         145.3 ps
Clock latency and skew as sign-off counts      3.049, 0.319 ns  3.060, 0.319 ns
clk_core insertion and skew, slow (report)     3.178, 0.380 ns  3.178, 0.380 ns
clk_fab insertion, slow (report)               3.094 ns         3.111 ns
Worst crossing difference, slow and fast       0.177, 0.061 ns  0.177, 0.065 ns
Power, workload (estimate)                     116.8 mW         117.5 mW
IR drop (estimate)                             0.084%           0.084%
Cell area                                      629,659 um2      630,965 um2
Utilization (floorplan check)                  44.59%           44.61%
Coverage, lines and branches                   99.35%, 97.06%   99.36%, 97.14%
Mutants caught, general and control            30/30, 19/20     30/30, 20/20
ECO: cells added, removed, resized, moved      n/a              163, 0, 15, 9
ECO: nets routed again                         n/a              428
=============================================  ===============  ================

``make handoff`` wrote the release 1.1 views from the ECO's database into
``build/handoff`` and read each back (9 minutes at 4 threads), and ``make
handoff-1.0`` did the same for release 1.0 into
``build/release-1.0/handoff`` (5 minutes)::

   handoff_check: constraints pass
   handoff_check: port slack func.slow pass (and func.fast, shift.slow, shift.fast)
   handoff: every view written and read
   MAKE_HANDOFF_EXIT=0 after 551 s
   handoff: every view written and read
   MAKE_HANDOFF_10_EXIT=0 after 298 s

At 4 threads the stages ran again, since the thread count is one of their
inputs. They gave the same final DEF of both layouts, so the GDS stages
found their inputs unchanged and the views come from the signed-off
layouts. The hand-off constraints of release 1.1 matched the originals'
worst port slack within 0.1 ps in func at both corners.

Not checked here: the four-state reset check on the release 1.1 RTL
(only the ECO's netlist was checked), and the release 1.1 bench in the
four-state simulator, which the verification notes report from
before this run.
