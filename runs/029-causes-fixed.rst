029 Worst path and clock balance of the release 1.3 candidate, fixed at their causes
====================================================================================

The candidate of run 028 (commit 53f8520) signed off, but four faults gave
margin away: the worst setup endpoint was a status counter, shift skew
had risen over func skew, the latest clk_core sink hung on a leaf that the
balance had made a delay cell, and the SRAM clock leaves of the field were
the earliest sinks. This run finds the cause of each and fixes it in the
flow. The RTL, bench, netlist, floorplan, regions and channel budget are
those of the candidate. Every build below ran the flow at 8 threads from
the candidate's synthesized netlist, and was judged on the flow's final
report, the clock report (``make clock-report``) and, for I and K, the
sign-off's electrical, slack, clocks and power checks (``signoff run
--only``, own ``--out``). Letters name the builds.

Y1: the worst setup path
------------------------

*Before.* The worst endpoint of the candidate is not BLOCKS_SENT but
DROP_WORDS bit 30 (+0.482 ns in the flow, +0.961 ns in sign-off); the
copies pin_x_50nm and pin_y_5nm miss on BLOCKS_SENT bits 29 and 30
(-0.570 and -0.304 ns in the flow). The worst endpoints of the candidate's
sign-off slack check, func, slow corner:

==========================================  ===================================  ========
Endpoint                                    Start                                Slack
==========================================  ===================================  ========
``u_status.drop_words[30]``                 ``u_status.drop_words[0]``           +0.961
``u_drain.fifo_count[1]``                   port ``axis_tready``                 +1.514
``u_drain.fifo_count[2]``                   port ``axis_tready``                 +1.628
``u_status.drop_words[21]``                 ``u_status.drop_words[0]``           +1.725
other bits of ``u_status.drop_words``       ``u_status.drop_words[0]``           +1.93 on
==========================================  ===================================  ========

*Where the time goes.* The DROP_WORDS path starts at bit 0 of the counter
itself, not at its input: its input from the drain only feeds bit 0.
Along the path in sign-off, the 32-bit increment, built by synthesis as a
ripple chain of 40 nand, inverter and and3 cells, takes 8.3 ns (3.50 to
11.83 ns), the saturation select (the carry out, read by all 32 bits)
0.74 ns in two buffers, the bit's multiplexer 0.12 ns, and five buffers in
series to the D pin 1.33 ns. The counter's cells stand within 110 um of
one another in the AHB region, so no wire across the field is involved.
Extracted after detailed routing and before the post-route ECO, the same
endpoint had +2.373 ns in the flow; after the ECO it had +0.482 ns. The
ECO's design repair, whose 20% slew margin asks for 0.40 ns on nets that
are within the 0.5 ns limit, had rebuffered the saturation select,
upsized the bit-30 multiplexer to a221oi_4, which legalization put 60 um
away, and buffered its output four times over. No other of the 3,000
worst endpoints lost more than 0.3 ns in the ECO. In pin_x_50nm the same
repair put three buffers into the increment chain of BLOCKS_SENT and
upsized two of its cells: +1.606 ns before the ECO, -0.570 ns after.

*Fix.* Each ECO round (``flow/eco.tcl``) notes the worst setup slack
before its design repair and, where the repair takes it lower, repairs
setup back to it, up to ``ECO_SETUP_KEEP`` (1.0 ns), with the clock cells
held. The increment chains stay as synthesis builds them: they meet their
clock with 1.6 to 2.4 ns before the ECO, and synthesis, which trades spare
time for area, has no reason to build them wider. No RTL change is
needed.

*After* (build K, sign-off slack check, func, slow corner):

==========================================  ===================================  ========
Endpoint                                    Start                                Slack
==========================================  ===================================  ========
``u_drain.fifo_count[0]``                   port ``axis_tready``                 +1.433
``u_drain.fifo_count[1]``, ``[2]``          port ``axis_tready``                 +1.482, +1.593
``u_status.drop_samples[28]`` and others    ``u_lane_even.l3_drop``              +1.99 on
``u_drain.axis_tvalid``                     port ``axis_tready``                 +2.043
``u_lane_even...g_record[*].acc_q[43]``     ``u_lane_even.l3_chan[2]``           +2.13 to +2.15
==========================================  ===================================  ========

The worst endpoints are now the drain's FIFO count behind the AXI ready
input, whose port budget gives the outside 7.33 ns of the 13.33 ns
period, then DROP_SAMPLES, whose two lane drop flags are added as a 2-bit
increment through a 32-bit chain, then the record accumulators of the
lane datapath. DROP_WORDS is at +2.523 ns and BLOCKS_SENT at +2.444 ns
(+0.961 and +2.405 ns in the candidate's sign-off).

Y2 to Y4: the clock balance
---------------------------

The tree stage balances taps and leaves on the placement estimate, which
the routed arrivals miss by branch: the divider branches and delay-cell
leaves came 0.11 to 0.18 ns later, the field's SRAM clock leaves 0.07 to
0.10 ns earlier (leaf by leaf from build G of run 028). The fixes:

* *Y3, overshoot.* The tree stage now records each cell's built size;
  after legalization a cell that the balance slowed and whose leaves end
  after the target steps back, and ``check_balance`` then stops the stage
  on any such cell (one cell stepped back on this floorplan). The routed
  check is ``check_routed_balance`` at the end of the ECO: no leaf or tap
  that a faster step would make earlier may end after the latest sink of
  the clkbuf_16 leaves. ``make balance-check-case`` runs it on the release
  build against a late end put 0.3 ns early; it stopped as it must, with
  821 clock cells named (``tests/cases/clock/balance_overshoot.tcl``).
* *Y4 and Y2, early branches.* ``flow/routed_balance.tcl`` balances the
  tree again in every ECO round on the extracted arrivals. Leaves and taps
  past the late end take the faster step that brings them back. A tap
  whose earliest sink is more than ``CTS_ROUTED_SKEW_AIM`` (0.38 ns) before
  the late end takes a slower step, delay cells included, while every
  sink below stays before the late end and its slews within a tenth less
  than the ECO's bounds; the single-load drivers of the clk_fab and
  clk_smp branches and of the scan clock mux's clk_core input count as
  taps, since their registers are clk_core sinks in shift. Leaves whose
  tap can't move follow on the same terms. No level is added.

Builds
------

=====  ===============================================  ====================================================
Build  Change                                           Result (clock report, slow corner)
=====  ===============================================  ====================================================
A      Y1 fix, balance check at the tree stage, the     skew 0.497 ns (func and shift), insertion 3.055 ns,
       routed balance in the first ECO round            setup +1.312 ns (flow); earliest a record leaf at
                                                        2.558 ns that the balance had raised to 2.63 ns
B      A, the routed balance in every round             skew 0.498 ns; the same leaf at 2.556 ns
C      B, a tenth of each slew bound kept in hand       skew 0.496 ns; the same leaf
D      C, the clock cells held during the round's       identical to C: the repairs did not move it
       repairs
E      D, every step of the ladder tried: a             skew 0.478 ns; earliest another record leaf,
       clkdlybuf4s18_2 came out 0.03 ns before a        2.578 ns; the ECO log showed its tap sized up four
       clkdlybuf4s15_2, so stepping "faster" from       steps for slew
       s18 went later
G      E, clock gate CLK inputs held to the tap bound   func skew 0.392 ns, shift 0.465 ns: in shift the
       (0.40 ns) in the ECO's clock sizing, not the     clk_ts registers, through the scan clock mux, came
       register bound (0.22 ns)                         first at 2.586 ns
H      G, the scan clock mux's clk_core driver moved    func 0.396 ns, shift 0.456 ns: the clk_ts registers
       in the routed balance                            now came last in shift at 3.093 ns, 0.037 ns after
                                                        the balance's estimate of the mux path
I      H, 0.05 ns kept before the late end on that      func 0.395 ns, shift 0.411 ns; sign-off electrical
       branch, skew aim 0.38 ns                         FAIL: two a2111oi_4 outputs at 0.522 ns
K      I, a slew miss whose driver has no larger size   func 0.394 ns, shift 0.411 ns; electrical, slack,
       gets its one buffer load moved beside it, else   clocks and power pass (commit abf203e); the copies
       goes back to design repair                       of run 030 then led to three more fixes
=====  ===============================================  ====================================================

Build F repeated E with more log lines and is left out. In build I the
two drivers stood in the AHB region and drove repair buffers that
legalization had put 44 and 64 um away; the last pass of the ECO only
sizes drivers up, and a2111oi_4 is the largest size.

Result
------

The release build is build K with the three flow fixes that the
robustness copies of run 030 led to (a 10% slew margin in the ECO's design
repair, a leaf of their own for registers far from every leaf, and a
split of over-wide leaves at the largest size). On this floorplan only the
margin changes the layout, which is the same from commit c3fcb27 to
00558af (final DEF sha256 6475c801...). Flow at 8 threads:

=================================  ======================  ==========================
Figure                             Candidate (run 028)     Release build (00558af)
=================================  ======================  ==========================
clk_core skew, slow / fast         0.487 / 0.210 ns        0.401 / 0.173 ns
Shift skew, slow / fast            0.542 / 0.237 ns        0.416 / 0.189 ns
clk_core insertion, slow / fast    3.067 / 1.141 ns        3.051 / 1.142 ns
clk_fab / clk_smp insertion        2.611 / 2.853 ns        2.867 / 2.984 ns
clk_fab / clk_smp / clk_ts skew    0.086 / 0.226 / 0.276   0.076 / 0.349 / 0.279 ns
Crossings, slow (worst)            0.420 ns (fab to core)  0.272 ns (smp to core)
Crossings, fast (worst)            0.180 ns                0.127 ns
Earliest clk_core sink, func       2.580 ns, record leaf   2.650 ns, west leaf
                                                           ``clock_leaf_west_1_54``
                                                           (clkbuf_16)
Earliest sink, shift               2.525 ns, clk_fab       2.635 ns, clk_smp leaf
                                                           ``clock_leaf_smp_3``
                                                           (clkbuf_8)
Latest sink                        3.067 ns, west delay    3.051 ns, drain leaf
                                   leaf                    ``clock_leaf_drain_71``
                                                           (clkbuf_16)
Clock cells, area                  2,207, 42,069 um2       2,207, 41,706 um2
Clock power on the workload        14.37 of 123.01 mW      14.15 of 122.77 mW
Clock-pin slew, typical            133.09 ps               135.20 ps
Setup, func / shift, slow          +0.961 / +13.409 ns     +1.434 / +14.560 ns
Hold, func / shift, fast           +0.100 / +0.100 ns      +0.113 / +0.113 ns
Widest channel edge                75.3%                   75.3% (south read, field
                                                           east)
Level count                        6 in every region       6 in every region
=================================  ======================  ==========================

Skew, insertion, crossings and sinks are the clock report's, setup, hold,
clock-pin slew and power the sign-off's electrical, slack, clocks and
power checks on that build (``--only``, all four pass), the clock power by
``scripts/clock_power.py`` on the power check's instances, and the channel
edge the channel report's. The sign-off's own clock figure reads
0.439 ns of skew. Build K read 0.394 and 0.411 ns of skew and +1.433 ns of
setup in sign-off.

Not met
-------

* Clock power (14.15 mW) and clock cell area (41,706 um2) stay over the
  plan's 10.5 mW and 25,000 um2, and the records are not grouped, as run
  028 records; release 1.3 no longer waits for them.
* The routed balance does not reach its aim everywhere: the earliest
  clk_core sink in func is a west leaf already at clkbuf_16 (2.650 ns),
  and in shift a clk_smp leaf (2.635 ns), 0.02 to 0.04 ns before the aim.
