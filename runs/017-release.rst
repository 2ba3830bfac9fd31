017 Release run
===============

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a
fresh clone of commit 261b8de, with an empty build folder and the lock
beside it. The layout is that of run 015 with the clk_core pin box moved
inside the die (run 016). ``make signoff`` took 27 minutes 28 seconds,
and ``make handoff`` 5 minutes 48 seconds.

::

   clock_report: every figure within its limit
   floorplan check: pass, 0 failures
   reset_xcheck rtl and salida_agg, phases 0 to 3: PASS
   scan_shift: PASS (512 bits through 8 chains, longest 1795, 1859 shifts)
   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS salida_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   MAKE_SIGNOFF_EXIT=0
   handoff_check: layout pass
   handoff_check: abstract pass
   handoff_check: port slack func.slow pass (and func.fast, shift.slow, shift.fast)
   handoff: every view written and read
   MAKE_HANDOFF_EXIT=0

The sign-off figures equal those of run 015: setup +0.810 ns, hold
+0.068 ns, clock latency 3.049 ns and skew 0.319 ns as sign-off counts
them, clock-pin slew 135.2 ps at the typical corner, 116.8 mW and 0.084%
of IR drop (estimates), no DRC marker, 32,778 synthesized cells. The
clock report gives clk_core 3.178 ns and 0.380 ns of skew at the slow
corner, as in run 013.

The hand-off constraints matched the originals' worst port slack within
0.1 ps in every mode and corner. The frozen, rebuilt, levels and faults
checks had nothing to judge: no [frozen] table, no committed view, no
hardened block and no planted fault.
