018 ECO 1, first trials of the script
=====================================

Release 1.1 adds the MIN_FREE register to the signed-off layout of
release 1.0 by an ECO (``make eco``, scripts in ``eco/``). The release 1.0
database is the start: ``build/flow/final/salida_agg.odb``, rebuilt from
a clean build at commit 1366160 with the same DEF as run 017 (SHA-256
``1935e006d215225f...`` for both). The new logic is synthesized alone
from ``eco/eco1_logic.sv`` and the patched ``agg_min_free``: 94 cells,
15 of them flip-flops (13 ``dfrtp_1``, 2 ``dfstp_1``).

Bounds of the ECO's goals
-------------------------

The goals in ``signoff/salida_agg_eco1.toml`` were set from that netlist
before the ECO's first sign-off check. The flow's own count of the
second trial below (156 cells added, 8 moved) was known by then.

==============  =====  ===========================================================
Figure          Bound  Derivation
==============  =====  ===========================================================
cells_added     217    94 cells of new logic, one repair buffer on each of its 108
                       nets at most, one hold buffer on each of its 15 flip-flops
cells_removed   0      the ECO adds logic only; fill is not counted
cells_moved     51     only a resized driver may move, and 51 existing nets gain
                       loads (41 data, up to 10 reset and scan enable)
nets_rerouted   600    nets whose pins change (about 100), the new nets (108 and
                       their repair nets), the nets of resized cells, and as many
                       again for the router's neighbours
==============  =====  ===========================================================

First trial
-----------

The first version legalized the new cells with the fill left in place,
except in a window of 24 by 12 um around each target. The windows were
too small for 94 cells with overlapping targets, and 12 cells landed up
to 199 um away::

   [WARNING DPL-9537] On the routed layout 12 cell(s) moved over 12 rows,
   u_min_free.even_min_free\[3\]$_DFFE_PN0P_ by 199.2 um
   eco round 1: setup 0.727 ns, hold 0.052 ns, 255 slew and 4 capacitance misses

All 14 core flops also took their reset from one buffered net, which
then missed its slew limit at 0.85 ns on the u_status registers. The
repair that followed ran ``repair_timing -setup`` on wires that the
global router had taken off, broke 30 endpoints by up to 7.985 ns, and
stopped with DPL-0038 (no room, since the fill was still there).

The script was changed in three ways before the second trial: the fill
is removed everywhere first and put back at the end (only rows that
changed get new fill cells), each new flop takes its reset from the
nearest existing flop whose reset net is buffered from the same
synchronizer (three new loads a net at most), and each repair runs only
for the misses that the round found.

Second trial
------------

::

   eco: 94 cells created, 15 of them scan flip-flops
   eco: new cells legalized, worst distance from target 68.1 um
   eco: 15 flip-flops stitched into chain 5 after u_lane_odd.wr_data\[48\]$_DFF_P_, which now holds 1681
   eco round 1: setup 0.738 ns, hold 0.098 ns, 183 slew and 2 capacitance misses
   eco round 1: 80 cells added or resized, 163 nets routed again
   eco round 2: setup 0.738 ns, hold 0.098 ns, 0 slew and 0 capacitance misses

The slew misses are on the new nets between the registers' region and
the block manager's count registers, which repair buffered. Sign-off
checks of that layout (``--only logic,timing,layout,goals``) passed
equivalence with the patched RTL, rtl, structure, crossings, slack,
electrical, routing, antennas, grid and IR, and failed one item::

   fail slew/func/tt_025C_1v80: 157.02 ps (at most 150),
        u_min_free.even_min_free[3]$_DFFE_PN0P_/CLK; 14 of 13469 pins over

The new flops were hung four to a leaf, and the leaves were not sized
after. The frozen check could not read the start database (its schema is
newer than sign-off's reader), so ``[frozen] start`` names the start's
DEF.

Fix
---

At most two new sinks now go on a leaf, and the repair rounds size a
leaf driver that carries a new flop up one step when a register clock
pin on it is over ``CTS_ROUTED_LEAF_SLEW`` (0.25 ns) at the slow corner,
as the post-route ECO of the flow does (commit 1647eeb). Two leaves were
sized (``buf_6`` to ``buf_8`` and ``clkbuf_4`` to ``clkbuf_8``). The
clocks check then passed with 145.28 ps at the typical corner, and the
frozen check passed (ports, pins, pin order and outline unchanged).

=========================================  ===========  ============  =========
Figure                                     Release 1.0  Second trial  After fix
=========================================  ===========  ============  =========
Setup, func, slow (sign-off)               +0.810 ns    +0.810 ns     +0.810 ns
Hold, fast (sign-off)                      +0.068 ns    +0.066 ns     +0.066 ns
Clock-pin slew, typical (sign-off)         135.2 ps     157.0 ps      145.3 ps
New cells farthest from target             n/a          68 um         68 um
Existing cells moved (flow's count)        n/a          8             9
=========================================  ===========  ============  =========

In the first trial the farthest new cell was 199 um from its target, and
it reached no sign-off check.

Sign-off's DRC, LVS, bench, gate simulation and mutants were not run on
these trials. They run in the whole sign-off of the ECO, run 019.
