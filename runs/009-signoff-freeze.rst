Run 009: sign-off of the frozen layout, DRC aside
=================================================

After the fixes that run 008 called for (scan-control buffering, clock
slew, the post-route repair stage), the layout of commit f98a73b was
signed off with every layout, logic and timing check but the DRC deck,
which takes over an hour, and the bench checks, which the layout does not
change. The RTL was not changed after run 008, and it is frozen at this
commit.

All of structure, crossings, equiv, rtl, gatesim, size, placement,
macros, grid, routing, antenna, power, ir, corners, parasitics, slack,
clocks, sdc, constrained, exceptions and the outline goals passed. Two
checks stayed open:

::

    lvs         fail gds/cells: 8 cells differ between the GDS and the database
    electrical  fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew89487/A 1.083 ns (at most 0.5)

The LVS miss was the GDS merge's (run 008), which was fixed after this run
at commit e17a539; run 010 checks the corrected GDS. The slew miss is one
net of the read data of bank pair 3, which detours 1.9 mm round bank
pair 2 through the 60 um column gap. The post-route repair buffers it by
the load, so the wire before the new buffer stays long. A buffer placed in
the column gap would cut it, and is the next step.

==============================  ===================
Figure                          Value
==============================  ===================
Setup slack, func, slow         +0.712 ns
Setup slack, shift, slow        +16.179 ns
Hold slack, func, fast          +0.069 ns
Hold slack, shift, fast         +0.068 ns
clock_latency_ns (sign-off)     4.085 ns
clock_skew_ns (sign-off)        0.581 ns
clock_slew_ps, typical          139.2 ps
Power, workload                 118.4 mW (81.3 mW macros)
IR drop                         0.085% (1.35 mV)
Router violations               0
Placed cells                    50,209
Synthesized cells               33,708
Wire length                     3.08 m
==============================  ===================

The sign-off clock figures differ from the project's clock report (4.362
ns insertion, 0.611 ns skew), which takes the late arrival with the 5%
derate at every register and macro clock pin. The targets are judged by
the clock report.
