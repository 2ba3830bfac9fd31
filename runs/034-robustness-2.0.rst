034 Robustness of salida_agg64's release build: four of eight copies miss setup
==================================================================================

``LEVEL=salida_agg64 COPY_JOBS=2 scripts/robustness.sh`` built the eight
copies of release 1.3's robustness run (the clk_core pin moved 5, 20 and
50 nm in x and in y, and2_0 allowed, o21ai_0 kept out;
``tests/cases/robustness``) from a snapshot of commit 9e2962f, two side by
side at 8 threads each, with no setting added. Each copy went through the
flow, the clock report, the channel report, the east region report and
``signoff run --only electrical,slack,clocks`` (its own ``--out``, 3
jobs). The script's start line says that the release build had 4 threads:
the release build folder held a 4-thread build at that moment by mistake,
and was rebuilt at 8 threads before the tables were written, so the
tables compare with the 8-thread release build of 9e2962f.

An earlier start from commit 53c463e was stopped after its first copy
(pin_x_5nm) failed the electrical check on a record hop (0.5193 ns of slew
against 0.5 ns). Record hops then drove at most six drivers (commit
9e2962f), and all eight copies ran again.

Results
-------

Every copy routes to GDS, keeps six levels in every region and every clock
figure within the block's limits, and has no east-region gcell over its
real tracks. The router's final check finds 2 to 4 met1 spacing
violations in five copies (pin_x_20nm 3, pin_y_5nm 2, pin_y_50nm 2,
and2_0_allowed 2, o21ai_0_kept_out 4), all against the edge of the
keep-out's routing blockage at x 776.48 um; the release build has none.
Four copies miss setup in the sign-off slack check:

================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ========================  ======
Copy              electrical  slack  clocks  func setup  func hold  shift setup  shift hold  Widest channel edge            East region, worst gcell  Result
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ========================  ======
pin_x_5nm         pass        pass   pass    +0.258      +0.110     +16.786      +0.105      65.0% (read_south field_east)  67% H, 78% V, 0 over      pass
pin_x_20nm        pass        pass   pass    +0.219      +0.114     +14.608      +0.099      62.3% (read_south field_east)  71% H, 87% V, 0 over      pass
pin_x_50nm        pass        pass   pass    +0.428      +0.106     +16.232      +0.104      65.9% (read_south field_east)  74% H, 83% V, 0 over      pass
pin_y_5nm         fail        fail   pass    -0.131      +0.111     +16.839      +0.111      54.6% (write gap1_west)        72% H, 78% V, 0 over      FAIL
pin_y_20nm        pass        pass   pass    +0.586      +0.111     +16.071      +0.110      69.1% (read_south field_east)  70% H, 83% V, 0 over      pass
pin_y_50nm        pass        fail   pass    -1.752      +0.109     +16.505      +0.109      58.0% (read_south field_east)  69% H, 77% V, 0 over      FAIL
and2_0_allowed    fail        fail   pass    -0.319      +0.111     +14.973      +0.111      69.4% (read_south field_east)  70% H, 77% V, 0 over      FAIL
o21ai_0_kept_out  pass        fail   pass    -0.040      +0.075     +16.685      +0.075      63.9% (read_south field_east)  68% H, 74% V, 0 over      FAIL
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ========================  ======

Setup and hold are the worst of the three corners of each mode in the
sign-off's slack check. The release build's own figures are +0.449 ns of
setup and +0.112 ns of hold (run 033).

clk_core skew per copy, in the clock report and in the sign-off clock
check (release build 0.459 and 0.439 ns):

================  =============  ==================  =================
Copy              Clock report   Sign-off check      Clock-pin slew
================  =============  ==================  =================
pin_x_5nm         0.378 ns       0.389 ns            127.4 ps
pin_x_20nm        0.418 ns       0.435 ns            130.6 ps
pin_x_50nm        0.380 ns       0.367 ns            134.2 ps
pin_y_5nm         0.534 ns       0.508 ns            135.3 ps
pin_y_20nm        0.504 ns       0.429 ns            129.4 ps
pin_y_50nm        0.470 ns       0.443 ns            132.7 ps
and2_0_allowed    0.460 ns       0.529 ns            133.6 ps
o21ai_0_kept_out  0.373 ns       0.436 ns            132.4 ps
================  =============  ==================  =================

Against the release build, five figures of four copies move by more than
the plan's 0.15 ns, each within its limit: clk_fab insertion falls by
0.254 ns (pin_x_20nm) and 0.251 ns (pin_y_20nm), the clk_core and clk_fab
crossing differences of pin_y_20nm rise by 0.152 and 0.157 ns to 0.309
and 0.311 ns, and clk_smp insertion of o21ai_0_kept_out rises by 0.176 ns
to 3.151 ns. and2_0_allowed has a clk_fab to clk_smp crossing that the
release build has not, which the comparison lists as missing.

Causes of the misses
--------------------

* **DROP_SAMPLES (pin_y_50nm, -1.752 ns; and2_0_allowed, -0.319 ns).** The
  path runs from a lane's ``l3_drop`` to the status counter, an increment
  of 32 bits that synthesis builds as a ripple chain of about 10 ns. In
  pin_y_50nm the post-route ECO lost setup in every round::

    eco round 1: setup -0.240 ns before design repair, -0.266 after, -0.266 after setup repair
    eco round 2: setup -0.666 ns before design repair, -1.336 after, -1.330 after setup repair
    eco round 3: setup -2.105 ns before design repair, -2.563 after, -2.346 after setup repair

  The round's design repair buffers the routed nets of the chain that break
  the slew margin, and the setup repair that follows does not win it back,
  as in release 1.3's candidate (design review row Y1). Here the copy
  started the ECO already missing (-0.092 ns on the global routes).
* **AXI output (pin_y_5nm, -0.131 ns).** ``axis_tdata[28]``, a port
  register, was placed at the field's east edge (3156, 756 um), 730 um
  west and 190 um north of the AXI pins, and the path from the header
  register at (3556, 291 um) took 20 repair buffers. The drain's cells are
  spread over the 4.0 mm east region, and nothing holds the port
  registers by their pins.
* **AXI ready (o21ai_0_kept_out, -0.040 ns).** ``axis_tready`` to the FIFO
  count, 3.1 ns of logic after 7.33 ns of port budget, the release build's
  third-worst endpoint (+0.372 ns in the flow).
* **Slew (pin_y_5nm and and2_0_allowed).** One pin each over 0.5 ns at the
  slow corner in the sign-off extraction: a read register's scan input
  (0.525 ns) and a repair buffer's input (0.507 ns), which the ECO's last
  repair left within its own extraction.

* **Keep-out edge.** The met1 spacing violations stand where wires end
  against the routing blockage of the keep-out, which the copies' moved
  ``clk_core`` pin and cells bring near. The sign-off's DRC check was not
  run on the copies.

Release 2.0 is held. The fixes belong in the flow and were not made in
this run: hold the AXI port registers and the output FIFO in a box by the
AXI pins, and keep the status counters' increment chains out of the
post-route design repair or give them time in synthesis. A copy that
starts the ECO with a miss is not brought back to 0, since each round
repairs only back to the slack it started from (a round that aimed at 0
was tried in run 033 and lost 0.4 ns in its third round).
