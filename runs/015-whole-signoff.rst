015 Whole sign-off of the 56-channel layout
===========================================

The first whole sign-off run in one piece, ``signoff run
signoff/salida_agg.toml --record``, at commit 0db991a, whose flow is that
of commit 0192731 (the layout of run 013 with the leaf sizing of the ECO
stage and the single-cell GDS). It took 24 minutes at 8 threads, set
by the DRC deck, which ran beside the other checks. The run was made from a worktree beside the main
checkout, where the locked limits were not beside it, so the lock check
had nothing to compare and reported N/A. Its bench was the bench of commit c3e41da before a last
edit that changed comments, line breaks and one named constant; the
clean-checkout run 016 repeats every check on the final bench.

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 109 (control): rtl/agg_pool.sv:88: u_pool.even_valid_q stuck at 1
   PASS  gatesim      24 of 24 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS salida_agg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=====================================  ==================
Figure                                 Value
=====================================  ==================
Setup slack, func, slow                +0.810 ns
Setup slack, shift, slow               +14.647 ns
Hold slack, func, fast                 +0.095 ns
Hold slack, shift, fast                +0.068 ns
clock_latency_ns (sign-off)            3.049 ns
clock_skew_ns (sign-off)               0.319 ns
clock_slew_ps, typical                 135.2 ps
Power, workload                        116.8 mW (81.3 mW macros)
IR drop                                0.084% (1.345 mV)
DRC violations                         0
Synthesized cells                      32,778
Wire length                            3.26 m
=====================================  ==================

The power and IR figures rest on the SRAM's typical-only view and the
6 mW allowance, and are estimates. The run wrote ``runs/signoff.csv``,
which the record check of later runs compares against.
