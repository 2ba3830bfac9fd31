016 Release run from a clean checkout, first attempt
====================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a
fresh clone of commit 45753ca, with an empty build folder and the lock
beside it. The flow rebuilt the layout of run 015 exactly, and the run
took 31 minutes in all.

::

   clock_report: every figure within its limit
   floorplan check: pass, 0 failures
   reset_xcheck salida_agg phase 0 to 3: PASS
   scan_shift: PASS (512 bits through 8 chains, longest 1795, 1859 shifts)
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS salida_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   MAKE_SIGNOFF_EXIT=0

The hand-off then failed on its own layout check::

   handoff_check: layout: salida_agg spans (0,-0.14;3273,2182), not the die (3273.0, 2182.0)
   handoff: FAIL (layout)

``place_pin`` centres a pin on its location, and the floorplan placed
clk_core on the south die edge, so half of its met2 box (0.14 um) lay
outside the die. The box was also under the layer's least area (the
floorplan log's PPL-9302 warning). Neither DRC nor LVS flags a pin shape
there.

Moving the pin's location inside the die at the floorplan changed the
placement enough to redraw the clock tree: 3.173 ns and 0.464 ns of skew
with the centre at 0.243 um, which still left 2 nm outside, and 3.806 ns
at the slow corner with the centre 10 nm higher. The fix therefore went
into the final stage, where the tree is fixed: a pin box that reaches
outside the die is moved inside it and lengthened to the least area
(commit 261b8de). The clock report, setup (+0.727 ns on the flow's
estimate) and hold (+0.083 ns) did not move, and the GDS spans the die
exactly. Run 017 repeats the release run on that commit.
