037 Robustness of salida_agg64 at commit 2c6484e: seven of eight copies meet setup, three pass every check
==========================================================================================================

``LEVEL=salida_agg64 COPY_JOBS=2 SIGNOFF_JOBS=3 scripts/robustness.sh``
built the eight copies of run 034 (the clk_core pin moved 5, 20 and 50 nm
in x and in y, and2_0 allowed, o21ai_0 kept out) from commit 2c6484e, two
side by side at 8 threads, with no setting added. Each copy went through
the flow, the clock report, the channel report, the east region report
and ``signoff run --only electrical,slack,clocks`` with its own ``--out``.
The build of the same commit, which the copies are compared with, is the
one of run 036.

Results
-------

Every copy routes to GDS, keeps six levels in every region, keeps every
clock figure within the block's limits, and has no east-region gcell over
its real tracks. Seven copies meet setup and hold in both modes at every
corner; pin_x_20nm misses setup. Four copies fail the electrical check on
slew alone. Three copies pass all three checks:

================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ========================  ======
Copy              electrical  slack  clocks  func setup  func hold  shift setup  shift hold  Widest channel edge            East region, worst gcell  Result
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ========================  ======
pin_x_5nm         pass        pass   pass    +0.497      +0.104     +16.489      +0.104      68.2% (read_south field_east)  77% H, 87% V, 0 over      pass
pin_x_20nm        pass        fail   pass    -0.583      +0.109     +16.731      +0.109      70.9% (read_south field_east)  71% H, 82% V, 0 over      FAIL
pin_x_50nm        fail        pass   pass    +0.750      +0.072     +16.910      +0.072      62.5% (read_south field_east)  69% H, 77% V, 0 over      FAIL
pin_y_5nm         fail        pass   pass    +0.132      +0.094     +15.137      +0.041      63.4% (read_south field_east)  69% H, 78% V, 0 over      FAIL
pin_y_20nm        pass        pass   pass    +0.410      +0.114     +16.850      +0.093      61.7% (read_south field_east)  66% H, 77% V, 0 over      pass
pin_y_50nm        fail        pass   pass    +0.336      +0.109     +16.119      +0.109      66.8% (read_south field_east)  77% H, 86% V, 0 over      FAIL
and2_0_allowed    fail        pass   pass    +0.602      +0.112     +16.873      +0.112      59.7% (read_south field_east)  71% H, 77% V, 0 over      FAIL
o21ai_0_kept_out  pass        pass   pass    +0.425      +0.112     +15.724      +0.108      65.1% (read_south field_east)  69% H, 77% V, 0 over      pass
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ========================  ======

Setup and hold are the worst of the three corners of each mode in the
sign-off's slack check. The build itself has +0.763 ns of setup and
+0.107 ns of hold (run 036). Against run 034 (commit 9e2962f), the copies
that meet setup went from four to seven, and the worst setup of the seven
is +0.132 ns where run 034's four failing copies ran from -0.040 to
-1.752 ns.

clk_core in the clock report and the sign-off clock check (the build:
0.503 and 0.531 ns, 3.121 ns insertion):

================  ============  ==============  =========  ==============
Copy              Report skew   Sign-off skew   Insertion  Clock-pin slew
================  ============  ==============  =========  ==============
pin_x_5nm         0.494 ns      0.553 ns        3.109 ns   133.0 ps
pin_x_20nm        0.454 ns      0.525 ns        3.166 ns   126.9 ps
pin_x_50nm        0.558 ns      0.556 ns        3.273 ns   148.7 ps
pin_y_5nm         0.477 ns      0.457 ns        3.203 ns   128.0 ps
pin_y_20nm        0.377 ns      0.427 ns        3.120 ns   131.9 ps
pin_y_50nm        0.420 ns      0.453 ns        3.154 ns   128.3 ps
and2_0_allowed    0.441 ns      0.419 ns        3.139 ns   131.4 ps
o21ai_0_kept_out  0.351 ns      0.416 ns        3.072 ns   132.2 ps
================  ============  ==============  =========  ==============

Against the build, five figures move by more than the plan's 0.15 ns, each
within its limit: clk_fab insertion by +0.292 (pin_x_20nm), +0.291
(pin_y_5nm) and +0.167 ns (o21ai_0_kept_out), clk_core insertion by
+0.152 ns (pin_x_50nm) and clk_core skew by -0.152 ns (o21ai_0_kept_out).
Three copies have a clk_fab and clk_smp crossing that the build has not,
which the comparison lists as missing. The clock-pin slew of pin_x_50nm,
148.7 ps at the typical corner, is within the 150 ps limit and over the
plan's 140 ps. The router's final check finds one met1 spacing violation
against the keep-out's routing blockage at x 776.48 um in and2_0_allowed
and in pin_x_20nm, and none in the others; the sign-off's DRC check was
not run on the copies.

Causes of the misses
--------------------

* **AXI output multiplexer (pin_x_20nm, -0.583 ns).** The path from the
  header select ``header_delay[2]`` through the three levels of the output
  multiplexer to ``axis_tdata[7]`` runs through 20 buffers between cells
  that stand apart in the east region. On the build's global routes it is
  the worst endpoint (-0.020 ns) and comes back once routed. In the copy
  the ECO's first round started at +0.437 ns, and its design repair left
  this endpoint the worst at -0.354 ns; the setup repair brought the round
  to +0.500 ns, and after the reroute of the round's changes the worst
  slack stood at -0.358 ns at the start of round 2 and -1.039 ns at the
  start of round 3. Whether the path's nets were among the kept ones was
  not checked. The placement boxes of run 036 that would hold this stage
  together were not kept.
* **Record taps (pin_y_5nm 0.540 ns, and2_0_allowed 0.515 ns).** Nine pins
  over the limit in each, the worst the inputs of record taps. In
  pin_y_5nm the ECO's routed balance stepped ``clock_tap_records_0_17`` up
  from clkbuf_4 to clkbuf_8, and nothing then holds the slew of the net
  that drives the taps: the ECO's clock bounds read register clock pins,
  leaf inputs and clock gate inputs, not tap or driver inputs. The flow's
  own last report of pin_x_50nm also lists record region drivers' inputs
  at 0.52 ns.
* **A net at its limit (pin_y_50nm, 0.5014 ns).** The D pin of
  DROP_SAMPLES bit 1 and the repair buffer that drives it. The ECO's last
  pass ended with no miss on its own extraction, and sign-off's extraction
  put the net 1.4 ps over the limit. Whether it was a kept net, repaired
  to the 5% margin, was not checked.
* **A slew miss that the ECO did not reach (pin_x_50nm, 0.675 ns).** A
  repair buffer's input and a read-pair scan input on one net, at 0.57 ns
  on the flow's global routes and 0.66 ns in its final report. The ECO's
  last pass sized drivers in all four of its passes (19, 8, 4 and 2) and
  ended without settling, and its reports do not list this net.

Release 2.0 stays held. The next fixes belong in the ECO and the tree:
hold every input of the clock tree, tap inputs included, to the tap bound
after the routed balance; keep the last pass going while it still sizes
drivers, or end it with a miss; and keep the AXI output stage together in
placement without the area that run 036's boxes cost.
