Run 008: first whole sign-off run
=================================

The first whole ``signoff run signoff/salida_agg.toml`` ran on the layout
of commit 4f25803 (run 003's flow with the scan_in bound in the
constraints), in both modes at the slow, typical and fast corners. It
took 100 minutes, most of it in the DRC deck, which runs on one core, and
in reading its 950 MB of markers. The verdict:

::

    SIGNOFF FAIL salida_agg (not signed off): 9 passed; failed: gatesim, size, equiv,
    rtl, crossings, placement, macros, grid, routing, antenna, power, ir, corners,
    parasitics, slack; open: structure, drc, lvs, clocks, electrical, record
    figures: ... power_mw=116.57 period_ns=13.333 setup_slack_ns=0.85506
    hold_slack_ns=0.043839 ...

Every check in the failed list failed only because its pending row had
nothing left to cover, which the sign-off command counts as a failure.

Passed in substance: lock, design, bench (15 of 15 items), coverage,
mutants, gatesim (44 runs on the synthesized and 44 on the final
netlist), size, equiv, rtl, crossings, placement, macros, grid, antenna,
routing, power, ir, corners, parasitics, slack, sdc, constrained,
exceptions and goals. Setup and hold passed in both modes at every corner
(worst setup +0.855 ns, worst hold +0.044 ns).

Failed, with the report lines:

::

    structure   fail unread_input: 3 unread inputs not listed under [[allow]]:
                ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
    lvs         fail gds/cells: 8 cells differ between the GDS and the database:
                u_pool.g_pair[1].u_high.u_macro ... is not at (2921.23, 799.93) in the GDS
    electrical  fail slew/func/ss_100C_1v60: 301 pins over; worst u_clocks.u_mux_ts.u_cell/S
                1.637 ns (at most 0.5), u_clocks.u_gate_fab.u_cell/SCE 1.636 ns
    clocks      fail slew/func/tt_025C_1v80: 245.82 ps (at most 150),
                u_drain.fifo_mem[3][3]$_DFFE_PP_/CLK; 7356 of 14698 pins over
    drc         fail gds/cells: 8 cells differ between the GDS and the database
                2,292,868 li.7, 338,954 m2.2, 337,572 m1.2, 152,792 li.8 markers and fewer of others
    record      error run: runs/signoff.csv has no row for salida_agg

Causes and fixes:

* The three unread AHB-Lite inputs are byte-lane address bits and HTRANS[0],
  which a 32-bit-only slave does not need. They are listed under
  ``[[allow]]`` with that reason.
* The GDS merge read the run-time SRAM LEF by a relative path, which the
  reader takes from the DEF's folder, so it missed the LEF and flipped the
  four MX macros about their own origin, one macro height low. Those
  macros then overlapped bank pair 2 and bank pair 0, which gave the
  millions of DRC markers inside the macro field (for example li.7 at
  x = 2837 um, y = 1284 to 1445 um). The merge now passes absolute paths,
  and the run-time LEF states its FOREIGN reference.
* scan_mode and scan_en are constant under case analysis in both modes,
  so repair never buffered them. Repair now lifts their case while it
  runs (run 006).
* The tree was built to 0.4 ns of slew at the slow corner, which gave
  246 ps at the typical corner. It is now built to 0.22 ns, and clock
  cells over their bound are sized up (runs 006 and 007).

============================  ==========================  ==========================
Figure                        Run 008 (4f25803)           Run 009 (f98a73b)
============================  ==========================  ==========================
Setup slack, worst            +0.855 ns                   +0.712 ns (func, slow)
Hold slack, worst             +0.044 ns                   +0.068 ns (shift, fast)
Slew pins over the limit      301 (slow)                  1 (slow)
Clock-pin slew, typical       245.8 ps, 7,356 pins over   139.2 ps
DRC markers                   about 3.2 million           see run 009
============================  ==========================  ==========================
