025 Two-pass balance of the clock tree
======================================

The scripted tree balances its taps and leaves on the placement estimate,
and routing then moves each leaf by its own amount. The two-pass balance
routes the design once and balances a second tree on what that route gave.

* ``make first-pass`` builds the layout in ``build/first_pass`` with the
  one-pass tree. The tree stage writes each leaf's estimated arrival
  (``clock_leaves.txt``), and ``flow/clock_arrivals.tcl`` writes each
  leaf's latest extracted arrival at its clock pins, at the slow corner in
  func (``clock_arrivals.txt``).
* With ``CTS_FIRST_PASS`` set, the tree stage of the main build reads both
  files and adds each leaf's difference to its estimate wherever the
  balance compares a leaf with the target (``CTS_ROUTED_TARGET``). The
  tree itself is cut from the same placement, so every leaf of the second
  pass has its name in the first.

It was tried on the release floorplan of run 024, whose one-pass build is
the first pass.

=============================  ==========  =============  ==============  ================
Figure, slow corner            First pass  Second, taps   Second, leaves  Second, taps on
                                           first, 3.10    first, 3.15     the estimate,
                                                                          leaves 3.10
=============================  ==========  =============  ==============  ================
clk_core skew (clock report)   0.562 ns    0.548 ns       0.529 ns        0.570 ns
Earliest clk_core sink         2.590 ns    not kept       not kept        2.572 ns
clk_core insertion             3.152 ns    3.260 ns       3.243 ns        3.141 ns
Crossing, clk_core to clk_fab  0.346 ns    0.500 ns       0.450 ns        0.406 ns
Setup, func (flow)             +1.265 ns   +1.002 ns      -0.731 ns       +1.395 ns
Leaves corrected               n/a         1,470          1,470           1,470
=============================  ==========  =============  ==============  ================

The first pass of the last variant was rebuilt bit for bit from the one
of the others (same final DEF), which the flow's fixed thread count
allows.

The correction itself holds: the second pass's routed leaf arrivals came
within 0.058 ns (one standard deviation) of what it predicted, and within
-0.155 and +0.221 ns at the extremes. Skew barely moved because its ends
are not set by the balance. The earliest sinks are the leaves of the SRAM
clock pins in the field regions (2.57 to 2.72 ns routed), which the
placement estimate puts 0.10 to 0.15 ns later than routing does. The
second pass left them at their sizes (clkbuf_4 and clkbuf_16), as the
0.20 ns leaf slew bound does for a leaf with long wires, though this was
not traced further. The latest are drain leaves at the end of the longest
trunk (3.14 to 3.15 ns), which no size below the drivers makes earlier.
Without the field leaves, the leaf spread would be about 0.44 ns.

With taps balanced first on the routed arrivals, a slower tap pushed the
two field leaves under it to 3.26 ns, 0.05 ns past what the balance
predicted after legalization moved them. With the taps left on the
estimate, the field leaves kept their early arrivals. Balanced leaves
first, setup came to -0.731 ns, and that path was not analyzed.

Clock-pin slew at the typical corner was not measured on either second
pass. The release builds in one pass (``CTS_FIRST_PASS`` empty), and the
clk_core skew target of 0.45 ns is not met. What would close it is a
delay cell at the tap level for the early branches, which needs a level of
its own in the regions that have one to spare, and a shorter drain trunk.
