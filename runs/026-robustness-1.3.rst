026 Robustness of the channel-budget floorplan
==============================================

The eight copies of run 022 ran again on the floorplan of run 024, with
the same changes (``tests/cases/robustness``), fixed before any copy ran
and with no setting added for them. ``scripts/robustness.sh`` built each
copy at 8 threads, the release build's count, from a snapshot of the work
tree taken before commit 8a45fb4 with the same layout scripts and
settings, and compared its clock report with the release build (the
one-pass build of run 024) within 0.15 ns.
``scripts/channel_report.tcl`` then measured each routed copy's channel
edges.

================  ======  ===============================  ===================  ===========  ===========
Copy              Routed  clk_core insertion, skew (slow)  Worst move (ns)      Widest edge  Result
================  ======  ===============================  ===================  ===========  ===========
release build     yes     3.152 ns, 0.562 ns               n/a                  72.4%        n/a
pin_x_5nm         yes     3.113 ns, 0.551 ns               -0.080 clk_fab ins.  73.8%        pass
pin_x_20nm        yes     3.144 ns, 0.556 ns               -0.156 smp to core   74.3%        FAIL (move)
pin_x_50nm        yes     3.148 ns, 0.559 ns               +0.121 core to smp   77.0%        pass
pin_y_5nm         yes     3.100 ns, 0.569 ns               +0.144 smp to core   75.3%        pass
pin_y_20nm        yes     3.113 ns, 0.569 ns               +0.112 core to fab   70.9%        pass
pin_y_50nm        yes     3.128 ns, 0.545 ns               +0.078 clk_smp ins.  77.6%        pass
and2_0_allowed    yes     3.097 ns, 0.505 ns               -0.066 core to smp   71.7%        pass
o21ai_0_kept_out  no      none                             none                 n/a          FAIL
================  ======  ===============================  ===================  ===========  ===========

"Widest edge" is the most crowded channel edge of the copy against the
router's tracks there, and every routed copy stays within 80%. Every
routed copy has six levels in every region and fast hold met in both
modes (worst +0.106 ns, in shift). Release 1.2 routed three of the same
eight (run 022).

Two copies fail:

* **pin_x_20nm**: the clk_smp to clk_core crossing difference moved by
  -0.156 ns, 6 ps past the tolerance. It moved the right way (0.264 to
  0.108 ns), and every figure is within its limit, but the table counts
  any move over 0.15 ns.
* **o21ai_0_kept_out**: global routing stopped (GRT-0116). 705 nets had
  to cross the edge of the area around the east macro of pair 0 and the
  east end of the south read channel, where the router counts 391
  tracks. The end of that channel is where the read data of pairs 0 and
  1 leave the field beside the drain, and the legalizer had put cells of
  the block manager and drain leaves there.

The same overflow showed in three trials made after this run (rows run on
to the field's east edge in the channels; the field 240 um east of the
keep-out with a larger AHB register region; the channel regions kept to
the end of the flow, which moved it into the column gap): the east end of
the south read channel is the weak place of this floorplan. A hard
blockage over the last 100 um of both read channels routed the release
floorplan with 419 edges over, but left the electrical misses of run 027
as they were, and with the field 240 um east the post-route repair left
new slew misses of up to 2.46 ns. Neither is in the flow.
