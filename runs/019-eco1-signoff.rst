019 ECO 1, whole sign-off
=========================

``signoff run signoff/salida_agg_eco1.toml --record`` on the layout of
run 018 after its fix (commit 6513c43, bench patch included), 31 minutes
at 8 threads. It wrote the configuration's figures to
``runs/signoff.csv``.

::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from ones: %Error: sram_model.sv:52:
         ... g_pair[3].u_low.u_macro: a write and a read of row 511 at one edge
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        16 of 16 items passed
   SIGNOFF FAIL salida_agg_eco1 (not signed off): 29 passed; failed: gatesim

Gate simulation starts every run once from all ones. Before reset has
acted, every write and read enable of the pool is 1 and every row address
is 511, so the new SRAM model's check fired at the first edge. The bench
runs and the random starts passed, since there the enables come up at
random.

The model now arms its check at the first edge at which neither port of
the macro is selected, which the design reaches once reset has acted. A
second run of the function checks (``--only function``) on that model
passed::

   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   110,control,caught,test=uneven,"rtl/agg_pool.sv:88: u_pool.even_valid_q stuck at 1 in
       'even_valid_q && (even_pair_q == pair[0])', in the logic of u_pool.g_pair[0].u_high.wr_en"

=============================================  ===============  ================
Figure                                         Release 1.0      Release 1.1
                                               (run 017)        (run 019)
=============================================  ===============  ================
Setup, slow corner                             +0.810 ns        +0.810 ns
Hold, fast corner                              +0.068 ns        +0.066 ns
Clock-pin slew, typical corner                 135.2 ps         145.3 ps
Power, workload (estimate)                     116.8 mW         117.5 mW
Cell area                                      629,659 um2      630,965 um2
Synthesized cells                              32,778           31,042
Coverage, lines and branches                   99.35%, 97.06%   99.36%, 97.14%
Mutants caught, general and control            30/30, 19/20     30/30, 20/20
=============================================  ===============  ================

The ECO's figures: 163 cells added, none removed, 15 resized, 9 moved
and 428 nets routed again, all within the goals of run 018. The
synthesized count is that of the release 1.1 RTL synthesized whole, which
equivalence compares with the ECO's netlist. Synthesis maps it to 1,736
fewer cells than release 1.0, and that netlist is not laid out.
