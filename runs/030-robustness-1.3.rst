030 Robustness of release 1.3: three flow fixes and eight copies through the sign-off checks
============================================================================================

``scripts/robustness.sh`` builds the eight copies of run 022 (the
clk_core pin moved 5, 20 and 50 nm in x and in y, and2_0 allowed, o21ai_0
kept out, ``tests/cases/robustness``) from a snapshot of a commit at 8
threads, with no setting added, and now takes each copy through the
flow, the clock report, the channel report and the sign-off's electrical,
slack and clocks checks (``signoff run --only electrical,slack,clocks``,
its own ``--out``, 4 jobs). ``scripts/robustness_table.py`` compares the
clock reports with the release build (0.15 ns tolerance, a plan target)
and ``scripts/robustness_slack.py`` tabulates the sign-off checks.

Copies that failed, and the fixes
---------------------------------

The first copies ran from commit abf203e, the release build of run 029
then. Three had finished when the first miss stopped the run:

* **pin_x_5nm, slack FAIL**: -0.329 ns in func at the slow corner on
  DROP_WORDS bit 30. Each ECO round's design repair had added buffers on
  the bit's D pin and in the increment chain of BLOCKS_SENT for its 20%
  slew margin, and the setup repair after it could not take them out
  (round 3: -0.151 ns before design repair, -0.877 ns after).
* **and2_0_allowed, clocks FAIL**: 173.6 ps of clock-pin slew at the
  typical corner, 77 pins over 150 ps. Timing repair had moved 86
  registers more than 150 um from their leaves, and one drain leaf, the
  nearest to 27 of them, drove 51 sinks.
* pin_y_5nm passed.

*Fix 1 (commit c3fcb27).* The ECO's design repair keeps a 10% margin
(``ECO_SLEW_MARGIN``), since it sees extracted wires; the placement and
global-route stages keep 20%. A displaced register goes to the nearest
leaf of its region that drives fewer than 32 sinks
(``CTS_LEAF_SINKS_MAX``). pin_x_5nm then passed electrical and slack
(+0.425 ns in the flow). Also tried and not kept: holding the nets of
paths within 2.0 ns of failing out of design repair, which left pin_x_5nm
at +0.171 ns in the flow, worse than without it, since the damage came on
nets that were over the margin.

All eight copies of c3fcb27 then ran:

================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ======
Copy              electrical  slack  clocks  func setup  func hold  shift setup  shift hold  Widest channel edge            Result
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ======
pin_x_5nm         pass        pass   pass    +0.987      +0.108     +13.819      +0.108      76.3% (read_south field_east)  pass
pin_x_20nm        pass        pass   pass    +1.466      +0.110     +13.776      +0.110      71.7% (read_south field_east)  pass
pin_x_50nm        pass        pass   pass    +0.856      +0.111     +13.978      +0.099      76.7% (read_south field_east)  pass
pin_y_5nm         pass        pass   pass    +0.940      +0.112     +11.261      +0.112      75.8% (read_south field_east)  pass
pin_y_20nm        pass        pass   pass    +0.998      +0.110     +10.129      +0.110      72.6% (read_south field_east)  pass
pin_y_50nm        pass        pass   pass    +1.196      +0.106     +14.999      +0.106      78.1% (read_south field_east)  pass
and2_0_allowed    pass        pass   fail    +1.165      +0.109     +12.046      +0.109      79.0% (read_south field_east)  FAIL
o21ai_0_kept_out  pass        pass   fail    +1.603      +0.112     +15.158      +0.112      80.8% (read_south field_east)  FAIL
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ======

* **and2_0_allowed**: 162.75 ps at the typical corner, 40 pins over. Pool
  read registers stood 400 um north of every drain leaf, so the nearest
  leaf with room was still their own.
* **o21ai_0_kept_out**: 155.31 ps, 10 pins over. A record leaf, already
  clkbuf_16, drove ten registers over 681 um of wire.

*Fix 2 (commit 6a517c7).* Registers still more than 150 um from their leaf
after that move are grouped, and each group gets a clkbuf_8 leaf of its
own, fed by the tap of the leaf that it leaves, so the level count stays.
and2_0_allowed with it still failed at 156.41 ps, on four drain leaves of
32 sinks.

*Fix 3 (commit 208e11c).* In each ECO round, a leaf that is already
clkbuf_16 and still puts a register pin over 0.22 ns at the slow corner
gives the farther half of its sinks a clkbuf_8 leaf of its own, fed by the
same net. Both copies then passed the clocks check in trial builds (setup
+1.181 and +1.602 ns).

None of the three fixes changes the release floorplan's layout (final DEF
sha256 6475c801... from c3fcb27 to 00558af).

Copies of the release commit
----------------------------

All eight copies ran again from a snapshot of commit 00558af, four at a
time, against the release build of that commit.

Sign-off checks:

================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ======
Copy              electrical  slack  clocks  func setup  func hold  shift setup  shift hold  Widest channel edge            Result
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ======
pin_x_5nm         pass        pass   pass    +0.987      +0.108     +13.819      +0.108      76.3% (read_south field_east)  pass
pin_x_20nm        pass        pass   pass    +1.466      +0.110     +13.776      +0.110      71.7% (read_south field_east)  pass
pin_x_50nm        pass        pass   pass    +0.856      +0.111     +13.975      +0.099      76.7% (read_south field_east)  pass
pin_y_5nm         pass        pass   pass    +0.940      +0.112     +11.261      +0.112      75.8% (read_south field_east)  pass
pin_y_20nm        pass        pass   pass    +0.998      +0.110     +10.129      +0.110      72.6% (read_south field_east)  pass
pin_y_50nm        pass        pass   pass    +1.196      +0.106     +14.999      +0.106      78.1% (read_south field_east)  pass
and2_0_allowed    pass        pass   pass    +1.181      +0.112     +11.868      +0.112      80.4% (read_south field_east)  pass
o21ai_0_kept_out  pass        pass   pass    +1.602      +0.112     +15.160      +0.112      80.8% (read_south field_east)  pass
================  ==========  =====  ======  ==========  =========  ===========  ==========  =============================  ======

Setup and hold are the worst of the slow, typical and fast corners of each
mode in the sign-off's slack check.

Clock reports against the release build (clk_core insertion 3.051 ns,
skew 0.401 ns and shift skew 0.416 ns at the slow corner):

================  ===============  ==========  ===========  ========================================  ======  ======================
Copy              clk_core         clk_core    Shift skew   Worst move against the release build      Levels  Result (0.15 ns, plan)
                  insertion, slow  skew, slow
================  ===============  ==========  ===========  ========================================  ======  ======================
pin_x_5nm         3.064 ns         0.458 ns    0.458 ns     -0.108 clk_smp skew                       6       pass
pin_x_20nm        3.107 ns         0.499 ns    0.499 ns     -0.125 clk_smp skew                       6       pass
pin_x_50nm        3.031 ns         0.497 ns    0.511 ns     -0.179 clk_smp skew                       6       moved
pin_y_5nm         3.029 ns         0.473 ns    0.473 ns     -0.121 clk_smp skew                       6       pass
pin_y_20nm        3.019 ns         0.410 ns    0.410 ns     -0.259 clk_smp skew (insertion -0.189)    6       moved
pin_y_50nm        3.042 ns         0.382 ns    0.402 ns     -0.094 clk_smp skew                       6       pass
and2_0_allowed    3.070 ns         0.493 ns    0.493 ns     +0.157 clk_core to clk_fab crossing        6       moved
o21ai_0_kept_out  3.042 ns         0.426 ns    0.426 ns     +0.123 clk_fab skew                       6       pass
================  ===============  ==========  ===========  ========================================  ======  ======================

Every copy routes (global routing with every edge within its real track
count, detailed routing and the ECO with no violation, extraction), has
six levels in every region, keeps every clock figure within the block's
limits (largest clk_core skew 0.511 ns in shift, largest crossing
difference 0.367 ns, both against 0.6 ns), and meets setup and hold in
both modes at all three corners in the sign-off's slack check. Three
copies move a clock figure by more than the plan's 0.15 ns: two by
clk_smp skew getting smaller (the release build's 0.349 ns is high, from
one early clk_smp leaf), and and2_0_allowed by the clk_core to clk_fab
crossing difference (0.367 ns against 0.210 ns). That plan target stays
listed as missed. The widest channel edge of two copies is over 80%
(80.4% and 80.8% on the south read channel's east edge); the 80% target
holds for the release build, whose widest edge is 75.3%. Global routing
left 176 to 645 edges over their adjusted capacity, all with free
tracks. The new cells of fixes 2 and 3: and2_0_allowed two far-register
leaves and four split leaves, o21ai_0_kept_out two split leaves,
pin_x_50nm and pin_y_50nm one split leaf each, the others none.
