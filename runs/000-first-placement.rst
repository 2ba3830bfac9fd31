Run 000: first placement of the full RTL
========================================

The first run of the whole RTL through synthesis, floorplan, power grid,
scan and placement. It fixed the outline and gave the cell count that the
specification's size table now uses.

Synthesis mapped 33,771 cells and 14,698 flip-flops (477,255 um2 of
standard cells) with the registers kept as written. The floorplan script
sized the outline from that area plus the scan flops, a 15% allowance for
repair and the clock tree, and the taps:

::

    die 3273.0 x 2182.0 um, core 3252.66 x 2159.68 um at (10.12, 10.88)
    keep-out 655.04 x 546.72 um
    channels: bottom 63.3, read 101.0, write 101.0, read 101.0, top 127.4 um
    utilization 44.96% (cells, taps and macros over the core less the keep-out)

==============================  ==================
Figure                          Value
==============================  ==================
Cells after synthesis           33,771 and 8 SRAMs
Cells placed, before the tree   42,174
Taps                            58,032
Scan flip-flops                 14,698 in 8 chains
Utilization, placed             44.6%
clk_core setup, slow, ideal     +0.94 ns
clk_fab setup                   +8.39 ns
clk_smp setup                   +10.01 ns
clk_ts setup                    -8.00 ns (one scan path)
==============================  ==================

The placed count is 11% over the plan's 38,000, mostly in the block
manager's table write multiplexers, so the specification's planned size
was corrected to about 42,000 placed cells rather than the design changed.
The one failing path ran from ``scan_in[6]`` into the scan input of the
first clk_ts flop, which the functional constraints later bounded as a
crossing (commit 4f25803).

Not checked in this run: the clock tree, routing and any extracted timing.
