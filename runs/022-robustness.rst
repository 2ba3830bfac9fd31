022 Robustness copies
=====================

Once the tree of run 021 was frozen, the release build was made again in
eight copies, each with one small change by hand, and each copy was taken
through routing and extraction and measured with the clock report at both
corners in both modes. The changes were fixed before any copy ran, and
none was chosen by its outcome:

===================  =======================================================================
Copy                 Change (``tests/cases/robustness``, one line each)
===================  =======================================================================
pin_x_5nm            ``flow/floorplan.tcl``: clk_core placed at ``$clock_x + 0.005`` um
pin_x_20nm           the same, ``+ 0.020``
pin_x_50nm           the same, ``+ 0.050``
pin_y_5nm            ``flow/floorplan.tcl``: clk_core placed at ``$clock_y + 0.005`` um
pin_y_20nm           the same, ``+ 0.020``
pin_y_50nm           the same, ``+ 0.050``
and2_0_allowed       ``flow/config.mk``: sky130_fd_sc_hd__and2_0 taken off DONT_USE_CELLS
o21ai_0_kept_out     ``flow/config.mk``: sky130_fd_sc_hd__o21ai_0 added to DONT_USE_CELLS
===================  =======================================================================

``scripts/robustness.sh`` copies the tracked files of the work tree,
applies the change, and runs ``make final`` and ``make clock-report`` at
8 threads, the release build's count, one copy after another.
``scripts/robustness_table.py`` compares each copy with the release build
and fails where a figure moves more than 0.15 ns, passes its limit, where
hold at the fast corner is negative or a level count differs. The copies
ran on the flow of commit 700d1b5, whose layout scripts are those of the
release (run 023); the first five in one pass and the last three in a
second one after the channel-density trials of run 021.

Results
-------

Three copies routed, and every clock figure of each stayed within 0.15 ns
of the release build and within its limit, with the level count of every
region at six. Five copies stopped before extraction, all in the routing
of the macro field's channels, so they have no clock figures::

   Copy        Checks  Worst move (ns)  Figure                                  Failed  Result
   pin_x_5nm   33      +0.080           skew clk_smp func slow                  0       pass
   pin_x_20nm  33      -0.128           crossing clk_fab to clk_core func slow  0       pass
   pin_x_50nm  33      +0.127           skew clk_smp func slow                  0       pass

==================  ============================================================================
Copy                Where it stopped
==================  ============================================================================
pin_y_5nm           global routing (GRT-0116): 1,004 nets across the edge of the write channel
                    east of the column gap, against 772 tracks
pin_y_20nm          global routing: 896 nets across that edge, against 768 tracks
pin_y_50nm          routed globally over the adjusted capacity; detailed routing left 9
                    violations and extraction stopped on 16 faults (RCX-0577)
and2_0_allowed      global routing: 1,660 nets across the edge of the whole write channel,
                    against 1,102 tracks
o21ai_0_kept_out    global routing: 577 nets across the north read channel's west half,
                    against 400 tracks
==================  ============================================================================

Of the routed copies, the largest moves were of the clk_smp skew
(+0.127 ns with the pin 50 nm east) and of the clk_fab to clk_core
crossing difference (-0.128 ns at 20 nm). clk_core insertion moved by
at most 0.089 ns, and its skew by at most 0.119 ns (in shift with the pin
50 nm east, to 0.556 ns, 0.044 ns inside the limit). Hold at the fast
corner, as the flow's final reports give it, stayed met in every routed
copy (worst +0.013 ns, in shift). scripts/robustness.sh writes the full
table, per copy and figure, as robustness.rst in its output folder.

Diagnosis
---------

The clock structure held in every copy that routed. What fails is the
routing of the macro channels: the release build routes, but small
changes of the placement put more cells with nets out of the channel into
the write channel (and once into the north read channel), and the
crossing demand then exceeds the tracks by 17 to 50%. The layer
adjustments are not the limit (0.10 and 0.05 on met3 and met4 added 4
tracks). A channel density of 15% routed the two copies that were tried
with it, but spread the release build's leaves along the channels until
clock-pin slew reached 157.6 ps at the typical corner, over its 150 ps
limit, and 20% gave 0.680 ns of skew (run 021). The release keeps 25%,
at which its own build meets every target.

A third change was tried on copies only, at 8 threads: a write channel
40 um taller, paid for by read channels of 94 um and margins of 56 and
58 um (``READ_CHANNEL``, ``WRITE_CHANNEL`` and ``EDGE_MARGIN`` of
``flow/floorplan.py``). It did not cure the routing, and it used up the
skew:

==================  ===============================================================
Copy                With the taller write channel
==================  ===============================================================
release build       routed; clk_core insertion 3.144 ns, skew 0.580 ns (0.584 in shift)
pin_y_5nm           global routing: 509 nets across the south read channel, 400 tracks
pin_y_20nm          routed; 3.144 ns, skew 0.587 ns
pin_y_50nm          routed; 3.172 ns, skew 0.608 ns, over the 0.6 ns limit
and2_0_allowed      global routing: 1,467 nets across the field's centre, 1,203 tracks
o21ai_0_kept_out    global routing: 1,554 nets across the field's centre, 1,206 tracks
==================  ===============================================================

What is open: five of the eight copies give no clock figures, so the
measure of robustness is met for the three pin moves in x only. The
routing of the channels needs a floorplan change (taller channels or
fewer nets routed through them) that keeps the clock figures, which
none of the three changes above did.
