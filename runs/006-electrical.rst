006 Electrical and clock slew
=============================

The first whole sign-off run, on the layout of run 003's flow, failed the
slew checks in both modes at every corner and the clock-pin slew at the
typical corner. At the slow corner 301 pins were over the 0.5 ns of the
SDC. The worst were the scan controls:

::

   u_clocks.u_mux_ts.u_cell/S                          0.500  1.637  (VIOLATED)
   u_clocks.u_gate_core.u_cell/SCE                     0.500  1.636  (VIOLATED)
   u_lane_even.u_state.g_record[12].u_gate.u_cell/SCE  0.500  0.977  (VIOLATED)
   load_slew76030/X                                    0.500  0.975  (VIOLATED)

scan_mode and scan_en are constant under case analysis in both modes, and
the repair skips constant nets, so their trees were built only for load
after global placement and then left undersized by the later steps. Timed
in the layout tool with the case lifted, the same layout shows 278 such
pins. Every
repair_design call (after global placement, after the tree and after global
routing) now lifts the case of both ports, repairs, and sets it back.

The clock pins of the registers reached 245.8 ps at the typical corner, with
7,356 of 14,698 pins over 150 ps, because the tree aimed at 0.40 ns at the
slow corner. The slow-corner slew after routing came out at about 1.75 times
the typical one on run 003's layout, so the tree now aims at 0.22 ns, with
clusters of 32 sinks and 100 um. We tried ten combinations of slew
(0.20 to 0.28 ns), cluster size (16 to 40) and diameter (60 to 150 um) on
the same placement. The latest arrival estimated after the tree moved
between 4.04 and 5.23 ns with no clear trend, against 4.64 ns for the old
settings, and the chosen one (4.08 ns) was among the earliest.
A buffer list of clkbuf_4 to clkbuf_16 alone gave 0.50 ns of skew.

===========================================  ===========  ==========
Figure                                       Before       After
===========================================  ===========  ==========
Slew, slow, pins over 0.5 ns (signoff)       301          39
Worst slew outside the SRAM pins, slow       1.637 ns     0.518 ns
Slew, typical and fast, unlisted pins over   yes          0
Clock-pin slew, typical (signoff)            245.8 ps     162.5 ps
Clock pins over 150 ps                       7,356        5
clk_core insertion, slow                     4.444 ns     4.403 ns
clk_fab insertion, slow                      4.167 ns     4.166 ns
clk_smp insertion, slow                      3.950 ns     4.008 ns
clk_core skew, slow, func                    0.575 ns     0.654 ns
clk_core skew, slow, shift                   0.746 ns     0.654 ns
Setup slack, slow, func (flow, extracted)    +0.781 ns    +0.614 ns
Hold slack, fast, either mode (flow)         +0.060 ns    +0.100 ns
Clock buffers                                2,032        2,941
Router violations, check_drc                 0, 0         0, 0
===========================================  ===========  ==========

The sign-off run on the new layout (slack, electrical, clocks and routing)
passed every slack item. What is left:

- 39 pins at the slow corner, all inside the subtrees of six record clock
  gates, where one inverter (such as ``clkbuf_3_2__f__00546_``) drives seven
  to ten leaf buffers at up to 0.518 ns. The tree bound applies only at the
  register pins, and the repair does not size clock nets.
- 5 register clock pins at 162.5 ps at the typical corner, all behind
  ``clkbuf_leaf_19__00557_``, a buf_2 under the gate of record 9 of the odd
  lane.
- The clk_core skew is 0.654 ns in both modes, over the 0.6 ns limit, and
  clk_smp insertion is 8 ps over 4.0 ns. The shift skew improved because
  clk_core itself spreads less, not because of the clk_ts flops.
- A build with the repair change alone, before the tree settings changed,
  gave 4.93 ns of clk_core insertion. The tree result follows small changes
  of placement, so the figures above are one draw, not a trend.

The routing check of this sign-off run had not finished when this record
was written.
