014 Sign-off of the 56-channel layout, bench aside
=================================================

The layout of run 013, before the leaf sizing of the ECO stage, was run
through every sign-off check that does not need the bench (commit
82e9728, ``--only`` lock, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals). The
bench was being changed to 56 channels at the time, so design, bench,
coverage, mutants, gatesim, power and IR were left for the whole run.

::

   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 191.27 ps (at most 150),
              u_blocks.pop_lane_chan[3]$_DFFE_PP_/CLK; 9 of 13454 pins over
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row salida_agg:electrical
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row salida_agg:drc
   figures: setup_slack_ns=0.81449 hold_slack_ns=0.068331 synth_cells=32778

The DRC deck found nothing, so the npc.2 marker of run 010 is gone with
the and2_0 swap, and the slew miss of run 009 is gone with the new
floorplan, where the drain's read data leave the field eastward through
the read channels. Both pending rows were removed. The goals check could
not find the bench figures, since the bench was not run.

The 9 clock pins over 150 ps at the typical corner all hang on one
clkbuf_4 leaf at 0.333 ns (slow corner) on the extracted wires. The ECO
stage now sizes such leaves a step up (commit 78cad55).
