039 The AHB read data repair: bench run, both levels laid out again, sign-off
==============================================================================

A read whose address phase ends at the second clk_fab edge at which
``rst_n`` is seen low (F2) was served, with its wait state from F2 to F3,
but completed with OKAY and data 0 at both levels. The slave loaded
``ahb_hrdata`` at F3 from the read multiplexer, and the clk_fab domain
reset, which asserts one stage after its synchronizer, cleared the same
register just after F3, in the cycle in which the master samples it. The
refusal looks at the synchronizer's output, one edge ahead, which covers a
write's single data cycle but not a read's second one. Release 1.3 and
every build before commit 76297ea have the fault.

Commit 76297ea loads ``ahb_hrdata`` without a reset, and TIME_HI keeps its
own. The other registers of the slave were read for the same cause: the
response flops and the address phase have no reset, and a write served at
F1 or F2 is written at the end of its data phase and then cleared by the
reset, as the interface specification states.

Bench run
---------

``reset_reads`` (commit 30ea9f1) reads ID back to back across 16 pulses of
``rst_n`` that fall and rise in each of the four clk_core cycles of a
read's data phase, and judges every read from the bench's own count of
clk_fab edges. It was written from the interface specification, not from
the RTL. On the slave of commit 663201b it fails at both levels, in the
eight rounds where F2 ends an address phase::

  BENCH FAIL: cycle 127: ID read at F2: hreadyout/hresp 0/0 1/0 with data 00000000, expected 0/0 1/0 with 00380201
  BENCH FAIL: 8 errors

(``00400201`` at ``salida_agg64``). With the repair it passes at both
levels, in Verilator and in the four-state simulator:

==================================================  ===========================  ===========================
Run, simulator                                      ``salida_agg``               ``salida_agg64``
==================================================  ===========================  ===========================
``reset_reads`` alone, Verilator, seed 1            pass, 321 OKAY, 63 ERROR     pass, 321 OKAY, 63 ERROR
``resets,axi_reset,reset_reads``, random start 2    pass, 10,405 cycles, 319/65  pass, 10,417 cycles, 316/68
The same group, four-state simulator                pass, 10,405 cycles, 319/65  pass, 10,417 cycles, 316/68
==================================================  ===========================  ===========================

Four copies of the repaired slave that refuse at F2, serve at F3, serve
from the second edge after release or refuse at the third each fail the
run (scratch copies at ``salida_agg``, not kept). The older runs
``resets``, ``ahb`` and ``axi_reset`` accept either response for a
transfer that meets ``rst_n``, which is why they passed the fault.

``make equiv-1.3`` now applies the repair to release 1.3's RTL
(``tests/cases/release-1.3/read_data.patch``) before the proof. On the
netlist of the repaired RTL it passes; with the patch left out it fails
as it must::

  Found difference for PO: ahb_hrdata[0] (index 0)
  diagnosis: points that differ, with registers paired by name or behaviour (32): _5581_[0]:clear, ...
  Verdict: NOT-EQUIVALENT (exit 1)

Layouts
-------

Every build ran at 8 threads.

``salida_agg64``, commit 76297ea. Synthesis gave 36,815 cells against
37,037 at commit 2c6484e, so the whole layout is new. It routed with no
violation and the flow's final worst setup slack is +0.207 ns, against
+0.734 ns at 2c6484e. The three worst endpoints are AXI output data
registers, whose paths from the drain's read multiplexer run 3,000 um
for 470 to 630 um of straight distance through 20 or 21 buffers
(``make WORST_STAGE=final worst-paths``)::

  Slack   Logic  Buffers     Wire   Fanout  Length um  Straight um  Endpoint
  +0.207  4.315  7.361 (21)  0.207  14      3046       634          u_agg.u_drain.axis_tdata[38]$_DFFE_PP_
  +0.295  4.549  7.233 (20)  0.144  14      3027       490          u_agg.u_drain.axis_tdata[54]$_DFFE_PP_

This is the scattered AXI output stage of the robustness copy pin_x_20nm
(run 037). Its clk_core skew is 0.443 ns in the clock report, inside the
plan's 0.45 ns. The later commits 38f0122 and 435989b move its settings
into the common settings with the same values, and its rebuild at
38f0122 gave a final DEF of the same SHA-256 (15d55953...).

``salida_agg``, commit 76297ea. Synthesis gave 32,729 cells against
release 1.3's 32,454. The post-route ECO stopped: its first round's
detailed route left 87 shorts and spacing violations east of the south
read channel, around (2,490, 570) um, and extraction refused the layout
(RCX-0577, 94 faults). At global route the channel's east edge carried
299 nets on 230 tracks (130%, against 75.3% in release 1.3). The nets
belonged to block manager registers that stood in the channel: the setup
repair after the tree, which sized the whole design although no endpoint
was under +0.294 ns on the estimate, had moved 255 registers of
``u_blocks`` by up to 835 um, 48 of them into the channel. With the
repair's cell moves turned off, 263 still moved; with repair of the
failing paths alone (``-few_cells``), none moved, and the edge carried
171 nets on 219 tracks (78.1%). Commit 38f0122 sets that for both levels,
as ``salida_agg64`` has had since run 033.

``salida_agg``, commit 38f0122. The layout routed with no violation, but
the flow's final worst setup slack was +0.017 ns, on the AXI ready input's
path to the output FIFO's count (3.5 ns of logic after the 7.33 ns input
delay), against +1.434 ns in release 1.3's sign-off. Synthesis had met its
own estimate with 0.05 ns to spare. Commit 435989b builds both levels
with the synthesis margin that ``salida_agg64`` has had since run 036:
clk_core for 1.067 ns of setup uncertainty, and the timestamp and status
registers for 8.0 ns.

``salida_agg``, commit 435989b. Synthesis gave 30,891 cells. The layout
routed with no violation, the flow's final worst setup slack is +1.032 ns
and hold +0.090 ns, and the widest channel edge carries 73.8% of its
tracks (the write channel's west edge).

============================  ===============  ===============  ===============
Figure                        ``salida_agg``   ``salida_agg``   ``salida_agg64``
                              76297ea          435989b          76297ea
============================  ===============  ===============  ===============
Synthesized cells             32,729           30,891           36,815
Flow: worst setup, final      ECO stopped      +1.032 ns        +0.207 ns
Flow: worst hold, final       n/a              +0.090 ns        +0.105 ns
Widest channel edge, GR       130.0%           73.8%            65.3%
clk_core skew, clock report   n/a              0.355 ns         0.443 ns
clk_core insertion, slow      n/a              2.987 ns         3.182 ns
Worst crossing difference     n/a              0.235 ns         0.198 ns
============================  ===============  ===============  ===============

Sign-off
--------

The record runs (``--only design,bench,size,placement,routing,power,
slack,constrained,exceptions,sdc,electrical,clocks --record``) renewed
``runs/signoff.csv`` for both builds, every check of them passing. Then
``make LEVEL=... NUM_CORES=8 SIGNOFF_FLAGS=--release signoff-level`` ran
each level's own checks and the whole sign-off with the release bars, in
the build folder, one level after the other::

  SIGNOFF PASS salida_agg64: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS salida_agg: 31 passed; not applicable: rebuilt, levels, faults

Excerpts of the two runs, ``salida_agg`` first::

  PASS  frozen       4 of 4 items passed, 440 s
  PASS  electrical   19 of 19 items passed, 539 s
  PASS  slack        48 of 48 items passed, 545 s
  PASS  clocks       16 of 16 items passed, 895 s
  PASS  ir           2 of 2 items passed, 999 s
  PASS  lvs          10 of 10 items passed, 1636 s
  PASS  drc          3 of 3 items passed, 2600 s
  PASS  record       18 of 18 items passed, 0 s

  PASS  electrical   19 of 19 items passed, 751 s
  PASS  slack        48 of 48 items passed, 768 s
  PASS  ir           2 of 2 items passed, 1007 s
  PASS  clocks       16 of 16 items passed, 1103 s
  PASS  lvs          10 of 10 items passed, 1766 s
  PASS  drc          3 of 3 items passed, 3172 s
  PASS  record       18 of 18 items passed, 0 s

``salida_agg64``'s make call took 55 min 9 s (DRC ended at 3,172 s) and
``salida_agg``'s 46 min 13 s (DRC ended at 2,600 s). The level's own
checks pass at both: the clock report (every figure within its limit),
the floorplan check, the channel and east region reports, the reset
four-state check on the RTL and the final netlist (four reset phases
each) and the scan shift through all eight chains. Both runs used the
build folder, not a clean checkout. ``salida_agg64``'s run read the layout
built at 38f0122, and the rebuild with the settings of 435989b gave the
same final DEF (15d55953...) before its views were written.

===============================  ==================  ==================
Figure (sign-off)                ``salida_agg``      ``salida_agg64``
===============================  ==================  ==================
Setup, func, slow corner         +1.067 ns           +0.311 ns
Setup, shift, slow corner        +14.920 ns          +16.839 ns
Hold, fast corner                +0.101 ns           +0.111 ns
clk_core skew, sign-off figure   0.358 ns            0.426 ns
Clock-pin slew, typical          135.4 ps            130.5 ps
Power on the workload, estimate  122.6 mW            173.7 mW
Clock network power              14.00 mW            18.77 mW
Static IR drop, estimate         0.085% (1.35 mV)    0.081% (1.30 mV)
Lines, branches covered          99.36%, 99.18%      99.68%, 99.58%
Mutants caught, all and control  29 of 30, 20 of 20  30 of 30, 20 of 20
Synthesized, placed cells        30,883, 47,400      36,803, 61,117
DRC, LVS                         clean               clean
===============================  ==================  ==================

``salida_agg``'s frozen check compares the outline, ports, pins and pin
order with release 1.0's final DEF, rebuilt by ``make release-1.0``, and
passes with no change in any of them.

Hand-off
--------

``make LEVEL=salida_agg64 NUM_CORES=8 handoff-level`` wrote and read back
the views of the build ("handoff: every view written and read", 8 min
27 s), and ``make NUM_CORES=8 handoff-level`` those of ``salida_agg``
("handoff: every view written and read", 7 min 25 s).

Not run, and weaknesses
-----------------------

* The robustness copies of the two builds were not run, so release 2.0
  stays held, and the repaired ``salida_agg`` is not released.
* ``salida_agg64`` keeps +0.311 ns of setup against the plan's +0.667 ns,
  on the scattered AXI output stage. No fix was tried in this run.
* ``reset_reads`` reads ID only, a constant. A read served at F2 of a
  register that the reset then clears returns the value before the
  reset, as the interface specification now states, but no run reads
  such a register across ``rst_n``.
* The ID register still reads 0x00380201 (0x00400201), so software cannot
  tell the repaired builds from release 1.3.
* ``ahb_hrdata`` is unknown in the four-state simulator from power-up to
  the first read. The reset four-state check looks at control outputs
  only, and passes.
* The placement estimate of ``salida_agg64`` gives clk_core an insertion
  of 3.187 ns, over the plan's 3.0 ns gate, and a skew of 0.684 ns, which
  the routed balance brings to 0.443 ns (``make clock-estimate``).
