007 Clock slew
==============

Run 006 left 39 clock pins over 0.5 ns at the slow corner, under inverters
of the record gate subtrees that drive seven to ten leaf buffers, and five
register clock pins at 162.5 ps at the typical corner behind
``clkbuf_leaf_19__00557_``, a buf_2. The tree builder holds its 0.22 ns aim
only at the register pins: on the placement estimate its inner nets reach
0.44 ns, and 243 of them are over 0.3 ns.

We added a sizing step after the tree, at the start of the repair in
``flow/cts_repair.tcl``. Each buffer or inverter of the tree whose net is
over its bound at the slow corner takes the next size of its own family,
and the step repeats until no net is over. The bounds are 0.38 ns for inner
nets, 0.30 ns for leaf nets and 0.16 ns for leaf nets driven by a size 1 or
2 cell, whose slew grew most once routed (``clkbuf_leaf_19__00557_`` read
0.199 ns on the estimate). It sized 781, 57 and 1 cells in three rounds; the
cell count stays at 2,941.

::

   clk_core: earliest 3.751 at u_pool.g_pair[2].u_low.u_macro/clk1
             latest   4.362 at u_blocks.g_lane[0].ready[7]$_DFF_PP0_/CLK
   fail slew/func/ss_100C_1v60: _21776_/B1 1.12 ns, load_slew77253/X 0.6382 ns

=========================================  ===========  ==========
Figure                                     Before       After
=========================================  ===========  ==========
Clock pins over 0.5 ns, slow (signoff)     39           0
Clock pins over 150 ps, typical (signoff)  5            0
Data pins over 0.5 ns, slow (signoff)      0            2
clk_core skew, slow, func and shift        0.654 ns     0.611 ns
clk_core insertion, slow                   4.403 ns     4.362 ns
clk_fab insertion, slow                    4.166 ns     4.081 ns
clk_smp insertion, slow                    4.008 ns     3.991 ns
Setup slack, slow, func (flow, extracted)  +0.614 ns    +0.610 ns
Hold slack, fast, either mode (flow)       +0.100 ns    +0.094 ns
Clock buffers                              2,941        2,941
Router violations, check_drc               0, 0         0, 0
=========================================  ===========  ==========

Sign-off with electrical, clocks and slack passed clocks (16 of 16) and
slack (48 of 48), with +0.712 ns of setup and +0.068 ns of hold. Electrical
failed on one data net, from ``u_pool.read_q[3][51]`` through
``load_slew77253`` (buf_8) to ``_21776_/B1``, 530 um away. The global route
estimate showed no slew miss on it; the flow's final report shows it. The
placement moved with the larger clock cells, and nothing in the flow repairs
slew after detailed routing.

Tighter bounds (0.32 ns inner, 0.24 ns leaf) gave 0.582 ns of clk_core skew
and 4.342 ns of insertion, but clk_smp rose to 4.015 ns and clk_fab to 4.124
ns, and another data net ended at 0.56 ns in the flow's final report. We
kept the looser bounds, which improve every clock figure.

Still open: the data net above, clk_core skew 11 ps over 0.6 ns, clk_fab
insertion 81 ps over 4.0 ns, and clk_core insertion (3.5 ns).
