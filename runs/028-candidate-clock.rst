028 Electrical fix and clock power of the release 1.3 candidate
===============================================================

Run 027 left the candidate with eleven electrical misses on the pins of
the north-east macros, which stand beyond the rows of the 3.1 mm cell
reach, and with clock power, clock area, clock-pin slew and skew over the
release 1.3 targets. This run puts the nearest fix of run 027 into the
flow, finds the causes of the clock misses that it left, and takes the
result through the whole sign-off and the robustness copies. Every build
below ran at 8 threads from the synthesized netlist of the candidate and
was judged on the flow's final report, the clock report, and the
sign-off's electrical, slack and clock checks (``--only``), which take
about five minutes. Letters name the builds.

Builds
------

=====  ==============================================  =========================================================
Build  Change                                          Result
=====  ==============================================  =========================================================
A      The fix of run 027: channel rows beyond the     Electrical fails on 5 pins: two field leaves of the
       reach, blocked for global placement only; AHB   middle row at 0.533 ns on their inputs, from a tap
       region 260 um wide; three ECO rounds, a tap     stepped up in the third round and then rerouted. Slack
       bound of 0.40 ns and a last sizing pass. Also   and clocks pass; clock-pin slew 130.30 ps. Setup
       record copies cut again over 400 um            +0.962 ns (flow), skew 0.538 ns, clock area 48,520 um2
B      A, and leaves of the plain regions given 24     Clock area 42,058 um2, clock power 14.44 of 123.09 mW
       sinks by count, cut again over 200 um           (17.95 mW before), skew 0.488 ns, insertion 3.077 ns
C      A, and the trunk rule (double width and         Skew 0.550 ns, insertion 3.149 ns: the drain's region
       spacing) on the region drivers' nets too       nets came out slower (slew 0.437 ns against 0.401 ns)
D      A and B, and the last pass also steps up the    Electrical fails on 2 pins: a repair buffer's 500 um
       clock drivers over the ECO's bounds             net routed over 1,122 um (0.777 ns). Slack, power and
                                                       clocks pass; clock-pin slew 141.33 ps; setup +0.931 ns
E      D, and the last pass repeats until no miss      No slew or load miss in the flow's final report; skew
       is left that a larger driver could mend         0.510 ns (func), 0.558 ns (shift)
F      E, and the router's timing repair moves no      Registers still moved (15 over 20 um), setup +0.623 ns:
       cells                                           not taken
G      E, and a register that repair moved more than   Electrical, slack and clocks pass; clock-pin slew
       150 um from its leaf goes to the nearest leaf   133.09 ps; skew 0.487 ns (func), 0.542 ns (shift);
       of its region                                   setup +0.961 ns, hold +0.100 ns (sign-off): the release
                                                       build
=====  ==============================================  =========================================================

Causes
------

*Clock power.* The power check of run 027 put 7.56 of the 17.95 mW of the
clock network into 506 drain leaves, almost all clkbuf_16, which drove 8.9
registers each. Leaves were cut in two until each held at most 16 sinks,
which left most of them with 8 to 12, and the balance keeps the fastest
leaf wherever the region is late, as the drain is. Shared out by count, 24
to a leaf, the drain has 187 leaves and 32 taps, and the clock network
draws 14.44 mW (B). Of that, 8.28 mW is the switching of the clock nets
themselves, most of it the register clock pins, and 1.45 mW the 801
record gates and copies. The target of 10.5 mW needs fewer gates, that is
grouped records.

*Typical clock-pin slew.* In the sign-off run of the fifth build of run 027
the 20 pins over 150 ps hung on four record copies whose ten registers
stood up to 652 um apart: the copies are cut by count, and a cut can
straddle two clusters of a spread record. Copies over 400 um of half
perimeter are now cut again (A). With 24 sinks a leaf, three leaves
reached 136 to 141 ps (D). One of them had two registers that timing
repair had moved 320 um after the tree: repair sized them up (sedfxtp_1
to sedfxtp_2) near the row ends that the cell reach cuts, and the wider
cells were legalized far away. The router's option to move no cells in
repair did not stop it (F). Nine such registers are now handed to the
nearest leaf of their region (G).

*Electrical.* The misses of A and D were nets that the last reroute put on
a detour after their last check. The last pass now repeats until the
extraction shows no miss (E, two passes on the release build).

*Trunk rule.* The drain's region nets are capacitive rather than
resistive: double width made them slower (C), so the rule stays on the
hops and the root.

Sign-off
--------

Build G (flow at commit 53f8520, 8 threads) went through ``make signoff
SIGNOFF_FLAGS=--record`` in the checkout beside the lock, in 29 minutes:
every stage was up to date, the project's own checks passed (clock
report, floorplan check, channel report, reset four-state check, scan
shift), and so did the sign-off run::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1651 s
   SIGNOFF PASS salida_agg: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          Run 027             Run 028
==============================  ==================  ==================
Electrical                      fail, 11 pins       pass
Setup, func, slow               +1.307 ns           +0.961 ns
Hold, fast, both modes          +0.111 ns           +0.100 ns
Clock-pin slew, typical         147.71 ps           133.09 ps
Clock power                     17.95 mW            14.37 mW
Total power on the workload     126.82 mW           123.01 mW
clk_core skew, slow (func)      0.562 ns            0.487 ns
clk_core insertion, slow        3.152 ns            3.067 ns
Crossing difference, slow       0.349 ns            0.420 ns
Clock cells                     47,461 um2          42,069 um2
Record gates and copies         728                 799
Global-route edges over         332                 207
Widest channel edge             72.4%               75.3%
Placed and routed cells         50,397              50,064
Utilization                     45.32%              45.19%
==============================  ==================  ==================

``make handoff`` then wrote the views of build G and read each of them
back ("every view written and read", 4 min 20 s).

A clean clone of commit 3d46c7a, with an empty build folder and the lock
beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads in
34 minutes. It rebuilt the layout with the same final DEF as build G
(sha256 c5793ced...), the own checks passed, and the release bars gave::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS salida_agg: 31 passed; not applicable: rebuilt, levels, faults

The skew and crossing figures are the clock report's, the rest the
sign-off run's (``runs/signoff.csv``) and the flow's. The crossing
figure is the clk_fab to clk_core difference, within its 0.45 ns target.

Robustness
----------

``scripts/robustness.sh`` built the eight copies of run 026 from a
snapshot of commit 53f8520 at 8 threads, with the same changes
(``tests/cases/robustness``) and no setting added for them, and compared
each clock report with build G within 0.15 ns. ``make channel-report``
then measured each copy's channel edges.

================  ======  ===============================  ===========================  ===========  ===========
Copy              Routed  clk_core insertion, skew (slow)  Worst move (ns)              Widest edge  Result
================  ======  ===============================  ===========================  ===========  ===========
release build     yes     3.067 ns, 0.487 ns               n/a                          75.3%        n/a
pin_x_5nm         yes     3.073 ns, 0.520 ns               +0.128 core to fab           76.3%        pass
pin_x_20nm        yes     3.042 ns, 0.503 ns               +0.178 core to fab           71.7%        FAIL (move)
pin_x_50nm        yes     3.032 ns, 0.479 ns               +0.123 clk_fab skew          76.7%        pass
pin_y_5nm         yes     3.047 ns, 0.519 ns               +0.071 clk_smp ins.          75.3%        pass
pin_y_20nm        yes     3.020 ns, 0.458 ns               -0.136 clk_smp skew          72.6%        pass
pin_y_50nm        yes     3.035 ns, 0.502 ns               -0.074 core to fab           77.2%        pass
and2_0_allowed    yes     3.065 ns, 0.484 ns               +0.099 core to fab           79.0%        pass
o21ai_0_kept_out  yes     3.065 ns, 0.508 ns               +0.168 core to fab           80.8%        FAIL (move, edge)
================  ======  ===============================  ===========================  ===========  ===========

Every copy routes now, against seven of eight in run 026: global routing
left no edge over its real track count (176 to 568 over the adjusted
capacity), detailed routing ended with no violation, and extraction ran.
Every copy has six levels in every region, every clock figure within its
limit, and fast hold met in both modes (worst +0.069 ns). Two copies fail
the table:

* **pin_x_20nm**: the clk_core to clk_fab crossing difference moved from
  0.313 to 0.491 ns, 28 ps past the tolerance and within its 0.6 ns
  limit.
* **o21ai_0_kept_out**: the clk_fab insertion moved by +0.158 ns and two
  crossing differences by +0.168 and +0.164 ns, and the east edge of the
  south read channel, where run 026 stopped, is at 80.8% of its tracks
  (177 nets, 219 tracks), over the 80% of the release build's target.

The flow's final report of two copies shows a setup miss on the status
counter ``blocks_sent``, whose inputs come from the drain across the
field: -0.570 ns (pin_x_50nm) and -0.304 ns (pin_y_5nm). The same
endpoint is the worst of build G, where the flow reads +0.482 ns and the
sign-off +0.961 ns. The copies were not taken through the sign-off run.

Not met
-------

* clk_core skew is 0.487 ns at the slow corner and 0.542 ns in shift,
  against 0.45 ns. The earliest sinks are a record leaf and an SRAM clock
  leaf of the field (2.58 ns), and in shift the clk_fab registers
  (2.53 ns). The latest sink hangs on a west leaf that the balance made
  a delay cell (3.07 ns). Behind it come a record leaf and the drain
  leaves (up to 3.05 ns), which are already clkbuf_16, so a faster west
  leaf alone would leave 0.47 ns.
* Clock power (14.37 mW) and clock area (42,069 um2) are over 10.5 mW and
  25,000 um2, and the records are not grouped.
