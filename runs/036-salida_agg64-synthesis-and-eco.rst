036 salida_agg64: the causes of run 034's misses, a synthesis margin and a gentler post-route ECO
=================================================================================================

Run 034 left four of the eight robustness copies of commit 9e2962f short
of setup in the sign-off slack check. This record follows the three causes
that run 034 named (DROP_SAMPLES, the AXI output register, the AXI ready
input) into the flow, and covers the builds that tried a fix for each.
Two fixes were kept (commit 2c6484e); a placement box for the AXI output
stage was tried twice and not kept. All builds ran at 8 threads unless a
line says otherwise; the copies rebuilt from the patches of
``tests/cases/robustness`` repeat run 034's figures exactly up to the
stage that a change touches.

The post-route ECO lets every endpoint fall to the worst one
-------------------------------------------------------------

The pin_y_50nm copy of 9e2962f was rebuilt with a probe in the ECO that
printed the worst slack to three groups of endpoints after each step::

  step                               DROP_SAMPLES   timestamp
  round 1 start                      +0.739         -0.240
  round 1 after design repair        -0.029         -0.266
  round 2 start                      -0.666         -0.306
  round 2 after design repair        -1.336         -0.308
  round 3 start                      -2.105         -0.310
  round 3 after setup repair         -2.346         -0.310

Each round repairs setup back to the worst slack it started from. Here the
timestamp had set that worst slack below 0, so the round's design repair
was free to take DROP_SAMPLES down to it: its 10% slew margin buffered
nets of the counter's increment chain, and the reroute of the round's new
buffers took a further 0.6 to 0.8 ns. The same pattern shows in the pin_y_5nm and and2_0_allowed copies
of run 034 (first round's design repair -0.093 to -0.556 and -0.093 to
-0.472 ns).

In ``salida_agg64`` the nets of the worst path to every endpoint within
``ECO_SETUP_KEEP`` (1.0 ns) of failing are now held out of the margin
repair and repaired only to a 5% margin afterwards
(``ECO_KEPT_SLEW_MARGIN``). The same copy, with the kept nets repaired to
the limit itself (the first form of the change, without the 5%)::

  step                               DROP_SAMPLES   timestamp
  round 1 start                      +0.739         -0.240
  round 1 after design repair        +0.229         -0.301
  round 2 start                      +0.271         -0.197
  round 3 start                      +0.013         -0.206

and the flow's final worst setup went from -2.472 to -0.229 ns, now on the
timestamp alone. The pin_y_5nm copy of 9e2962f with the same first form
went from -0.131 to -0.042 ns in the sign-off slack check, still on
DROP_SAMPLES (lane odd), and kept its 0.525 ns slew at a read register's
scan input. The other two failing copies were not rebuilt with the change
alone; the robustness run of commit 2c6484e (run 037) covers them.

Synthesis chains what its estimate allows
-----------------------------------------

Synthesis meets its own estimate of the layout and keeps no margin: on the
netlist of 9e2962f it reported the clock met "with 0.27 ns to spare", on
the timestamp's Gray to binary conversion. The RTL forms that conversion
as a six-level XOR tree; synthesis maps it into a chain of some 25 XOR
gates, and placement then buffers the weak chain outputs for slew with 9
to 13 buf_1 stages (2.8 to 3.3 ns). The status counters' increments come
out as 22 levels in the same way. Two synthesis settings were tried,
alone and together (flow to global route; worst clk_core setup on the
global routes):

=========================================================  ===============  =====================================================
Synthesis                                                  Synthesized      Worst setup on the global routes
=========================================================  ===============  =====================================================
as 9e2962f                                                 3,945,373 um2    +0.332 ns, timestamp[18]
clk_core built for 1.07 ns of setup uncertainty            +20 um2          -0.242 ns, axis_tdata[7] (4,840 um for 668 um)
10.0 ns to the timestamp and status registers, 7 threads   +149 um2         +0.116 ns, lane_even.l3_take (5,949 um for 534 um)
1.067 ns, and 8.0 ns to those registers (kept)             +1,011 um2       -0.020 ns, axis_tdata[7]; timestamp off the list
1.067 ns and a max transition of 0.35 ns                   +19,115 um2      not run (utilization)
=========================================================  ===============  =====================================================

The tighter delay takes the timestamp and the counters out of the worst
paths, and the margin on clk_core costs almost no area. Every change to
the netlist draws the cells anew, and each of the three netlists had a
different long path of its own on the global routes: the header select of
the AXI output multiplexer, and a lane decision whose gates synthesis
shares with the block manager's counts, which the channel budget then puts
east of the field. Kept for ``salida_agg64``: ``SYNTH_CORE_UNCERTAINTY =
1.067`` (0.40 ns of the constraints and 5% of the period) and
``SYNTH_TIGHT_REGISTERS`` with ``SYNTH_TIGHT_DELAY = 8.0``. The settings
live in the synthesis script and hold for synthesis only.

The build of commit 2c6484e
---------------------------

=====================================  ===========================  ============================
Figure                                 9e2962f (runs 033, 035)      2c6484e
=====================================  ===========================  ============================
Synthesized cells                      36,713                       37,037
Worst setup, flow, final               +0.289 ns (timestamp[18])    +0.734 ns (next_block[13])
Worst setup, sign-off slack check      +0.449 ns                    +0.763 ns
Worst hold, sign-off, fast             +0.112 ns                    +0.107 ns
clk_core skew, clock report            0.459 ns                     0.503 ns
clk_core skew, sign-off clock check    0.439 ns                     0.531 ns
clk_core insertion, routed             3.167 ns                     3.121 ns
Widest channel edge, global routes     56.2%                        68.5% (read_south field_east)
East region, worst gcell               69% H, 77% V                 77% H, 86% V
Edges over adjusted capacity           101                          700 (none over real tracks)
East density, placed / routed          0.335 / 0.349                0.337 / 0.352
Utilization                            45.93%                       45.98%
=====================================  ===========================  ============================

The sign-off figures come from ``signoff run --only
electrical,slack,clocks`` on the build (all three pass). The worst setup
endpoint is now the block manager's next-block table fed from lane odd's
close channel, 3.3 mm across the field. The clock report's early end is
an output FIFO register of the drain (2.618 ns on leaf
``clock_leaf_drain_0``, already a clkbuf_16 that the routed balance left
as it was), the late end the west region (3.121 ns). The plan's 0.45 ns
is missed again, and the sign-off clock check keeps 0.069 ns of the
limit, short of the 0.1 ns that the release asks for. The new netlist also
routes with seven times as many global-route edges over their adjusted
capacity, 551 of the 700 in the east region, with
none over the router's real tracks.

The AXI output stage in a placement box (not kept)
--------------------------------------------------

The drain's output stage (output FIFO, header and last delays, AXI
registers, about 1,000 cells and 17,000 um2) was given a unit and a
placement region of its own, 100 um wide over the AXI pins' span:

* Against the east edge, on the netlist of 9e2962f: placement repair
  inserted 16,209 buffers against 15,378 and the placed area grew by
  18,807 um2; the worst setup on the global routes fell from +0.332 to
  +0.140 ns (``u_flush.running``). With the synthesis margin the build
  ended at 46.14% utilization, over the 46% that the floorplan target
  allows, and +0.180 ns in the flow.
* Halfway between the field's east edge and the pins, on the netlist of
  2c6484e: the placed area grew by 4,273 um2, the flow ended at +0.178 ns,
  and clk_core skew came to 0.858 ns in the clock report, over the limit.

Neither was kept, so the AXI output multiplexer keeps the spread that
run 034 found (its header select path is the worst one on the global
routes of 2c6484e, -0.020 ns, and comes back to +0.76 ns or more once
routed).

Not run or not checked
----------------------

The whole sign-off was not run on these builds; run 038 covers commit
2c6484e's. The copies of 9e2962f with the ECO change alone were not run
for and2_0_allowed and o21ai_0_kept_out. The exploratory builds wrote no
sign-off figures. ``salida_agg`` sets none of the new settings, and its
build was checked for its release 1.3 DEF (run 037).
