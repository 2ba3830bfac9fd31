027 Sign-off of the release 1.3 candidate
=========================================

The one-pass build of run 024 (final DEF 4bdee1a5..., flow at commit
8a45fb4, 8 threads) went through the whole sign-off run with
``--record``, in 27 minutes at 7 jobs. The lock was not beside that work
tree, so its check did not run.

::

   FAIL  electrical   11 of 19 items passed
   SIGNOFF FAIL salida_agg (not signed off): 28 passed; failed: electrical;
                not applicable: lock, rebuilt, levels, faults, record

Every other check passed: equivalence, the RTL and gate-level benches,
coverage and mutants, placement, routing, DRC, LVS, antennas, the frozen
ports and pins of release 1.0, slack at every corner in both modes, IR
drop, power, crossings and the constraints.

The electrical misses are all on two macros in the north-east of the
field, at the slow corner and, for the capacitance, at all three:

==========================================  ===============  ===========
Pin                                         Figure           Limit
==========================================  ===============  ===========
pair 3 east macro, ``addr1[7]``             0.704 ns slew    0.5 ns
pair 3 east macro, ``addr1[8]``             0.613 ns slew    0.5 ns
pair 3 east macro, ``dout1[28]``, ``[31]``  34.66, 34.04 fF  27.56 fF
pair 2 and 3 east macros, three more pins   over             as above
==========================================  ===============  ===========

The field now stands 250 um further east (run 024), so the top margin east
of x = 1,717 um and the north read channel east of x = 2,134 um lie beyond
the 3.1 mm cell reach, where the floorplan cuts the rows. Repair can put
no buffer near those pins, and the flow's own final report lists the same
pins. Rows that run on through the channels (run 026, trials) let repair
reach them but moved the overflow elsewhere.

Figures of this run (``runs/signoff.csv``): setup +1.307 ns (func, slow),
hold +0.111 ns (fast), 126.82 mW on the workload, 3.506 m of wire,
32,454 synthesized cells. Clock-pin slew at the typical corner is
147.71 ps (limit 150, target 140). The clock network takes 17.95 mW
(``scripts/clock_power.py`` on this run's power check), 14.2% of the
workload power.

Fixes tried
-----------

Each was built at 8 threads from the candidate's files with one change
more, judged on the flow's own final report (the same slew and load
checks at the slow corner), and none is in the flow:

================================================  ======================================================
Change                                            Flow's final report
================================================  ======================================================
Rows in the channels run on to the field's east   global routing stopped at the east end of the south
edge                                              read channel (628 nets, 382 tracks)
The same with the last 100 um of both read        routed (514 edges over); setup -2.01 ns and slews up to
channels blocked                                  0.87 ns from the post-route repair's own buffers
Field 190 um east of the keep-out                 routed; clock slew misses at west taps, setup -0.71 ns
Field 240 um east, AHB region 260 um wide         global routing stopped at the south read channel's end
The channel rows beyond the reach blocked during  routed (215 edges over), setup +1.404 ns, hold
placement only, AHB region 260 um wide, three     +0.117 ns; the north-east pins clean; one slew miss
ECO rounds and a last pass that sizes up the      left, 0.56 ns at a nand4 output on a 50 um net
drivers of the last misses
The same with a 30% slew margin in the ECO        the ECO's detailed routing left 39 faults, and
                                                  extraction stopped (RCX-0577)
================================================  ======================================================

The fifth row is the nearest to a clean layout, and two more steps were
taken with it, through the clock report and the sign-off's electrical,
slack and clock checks only:

================================================  ======================================================
Build                                             Result
================================================  ======================================================
Fifth row as it stands                            clk_core skew 0.445 ns (func) and 0.523 ns (shift),
                                                  insertion 3.089 ns; electrical fails on three pins:
                                                  the inputs of two field leaves at 0.518 ns, where the
                                                  flow read under 0.5 ns
The same, and the ECO steps up a tap whose leaf   electrical and slack pass; clock-pin slew at the
inputs are over 0.40 ns                           typical corner fails (156.94 ps, 20 record pins over
                                                  150 ps), and clk_core skew rises to 0.586 ns
================================================  ======================================================

Neither was taken through the whole sign-off or the robustness copies.
The last one needs stronger record leaves after routing (a tighter
``CTS_ROUTED_LEAF_SLEW``) before it can pass.
