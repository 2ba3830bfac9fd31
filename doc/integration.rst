Salida-AGG integration notes
============================

Salida-AGG is one hard block, ``salida_agg``, of about 3,273 x 2,182 um in
sky130hd, with eight SRAM macros inside. These notes give what the chip
team needs to place it, clock it, reset it and power it. The ports and
registers themselves are specified in the interface specification.

Clocks
------

The chip supplies two clocks. ``clk_core`` comes from the chip PLL at
75 MHz and ``clk_ts`` from the recorder time reference at 10 MHz, with no
relation between them. Inside the block, clk_fab (37.5 MHz) and clk_smp
(18.75 MHz) are made by clock gates on clk_core, so their rising edges fall
on clk_core rising edges. The chip fabric and the decimators run on
dividers of their own with the same ratios, and the block's dividers must
keep the same phase as theirs.

``div_sync`` sets that phase. It is a clk_core input and must be high for
the clk_core cycle that ends at a rising edge where the chip's clk_fab and
clk_smp rise together. The chip can drive it every fourth cycle, or only
once before ``rst_n`` is released, because the divide counter has no
reset and keeps its phase through ``rst_n``. The pin only loads two flops
beside the south pins, and the chip may use half of the clk_core period
for its own path to it.

The clock tree is held to an insertion delay from the ``clk_core`` pin of
at most 3.5 ns to clk_core sinks and 4.0 ns to clk_fab and clk_smp sinks. Port delays below
count from the mean clock arrival at the port registers, so the chip side
of each budget must allow for that insertion delay.

Port budgets
------------

Each port is timed on its own clock. The share in the table is the part
of the period that the chip may use outside the block, as input or output
delay. Minimum external delay is 0 on every port, and the block meets hold
with it. Every input is modelled as driven by ``sky130_fd_sc_hd__buf_4``
and every output as loaded with 20 fF.

=============================================  =====  ========  =====================  =================
Ports                                          Side   Clock     Budget                 External delay
=============================================  =====  ========  =====================  =================
``ing_*``                                      west   clk_smp   45% of 53.333 ns       24.0 ns
``axis_*``                                     east   clk_core  55% of 13.333 ns       7.33 ns
``ahb_*``                                      north  clk_fab   40% of 26.667 ns       10.67 ns
``div_sync``                                   south  clk_core  50% of 13.333 ns       6.67 ns
``scan_in``, ``scan_out``                      south  clk_core  30% of 40 ns (shift)   12.0 ns
``rst_n``, ``ts_rst_n``                        south  none      asynchronous
=============================================  =====  ========  =====================  =================

The ingest and AXI ports pass through a register next to the pin, except
``axis_tready``, which feeds only the output FIFO's ready logic. On the AHB
port, HREADYOUT and HRESP are registers loaded from the unregistered
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``. These three inputs
therefore have the longest path inside the block of all AHB inputs.

Pins and floorplan
------------------

The outline is a 3:2 rectangle. Signal pins are on met1 to met4.

* West: ingest, above the keep-out, near mid-height.
* East: AXI4-Stream, at mid-height, toward the storage controller.
* North: AHB-Lite, over the west half, where the register block sits.
* South: ``clk_core``, ``clk_ts``, ``rst_n``, ``ts_rst_n``, ``div_sync``
  and the scan ports, just east of the keep-out.

The south-west corner is kept out for the chip PLL. It is a fifth of the
width by a quarter of the height (about 634 x 529 um). The block puts no
cells, routes, straps or pins there on any layer, so the chip can place
the PLL in it and route its clock straight to the ``clk_core`` pin.

Resets
------

``rst_n`` resets the clk_core, clk_fab and clk_smp domains, and
``ts_rst_n`` resets the clk_ts domain. Both are asynchronous at the pins.
``rst_n`` is asserted and released through a two-stage synchronizer in
each of its three domains, and ``ts_rst_n`` asserts the clk_ts domain at
once and is released through a synchronizer on clk_ts.

=============  ==============================  ===========================================
Reset          Minimum low time                Reason
=============  ==============================  ===========================================
``rst_n``      8 clk_core cycles (107 ns)      two clk_smp edges, so every domain sees it
``ts_rst_n``   2 clk_ts periods (200 ns)       the release synchronizer is cleared
=============  ==============================  ===========================================

A reset of ``rst_n`` alone:

* empties the coder lanes, the queues and the drain, and returns every
  block to the free lists,
* clears the counters, the sequence numbers and the registers,
* cuts off a block that is being sent, so ``axis_tvalid`` falls without
  ``axis_tlast`` and the receiver must discard the partial block,
* leaves the divided clocks running in phase and the timestamp counting.

A reset of ``ts_rst_n`` alone restarts the timestamp from 0. The core
keeps its last timestamp until it has two agreeing samples of the new
count, so block timestamps can step back across such a reset.

While in reset, the AHB slave holds HREADYOUT high and answers every
transfer with a two-cycle ERROR. A transfer whose address phase ends at
the first or second clk_fab edge at which ``rst_n`` is seen high gets
ERROR, and from the third edge on transfers are served.
A fabric master should therefore wait three clk_fab cycles after
``rst_n`` is released, or retry on ERROR.

Starting and stopping
---------------------

Software starts the block by writing CTRL with ENABLE set, and stops it
by clearing ENABLE. A flush (FLUSH written while ENABLE is 0) closes every
open block, so that a stopped recording leaves nothing behind in the pool.
Every block it closes is queued at once. Under full-scale traffic the pool
is then nearly empty, and channels that reopen straight away find no free
block, so their first samples are dropped, counted in DROP_SAMPLES and
flagged in the next block's header. To avoid that, software should wait
until FREE_BLOCKS shows at least 32 free blocks in each lane before it
sets ENABLE again.

Timestamp
---------

The core timestamp follows the clk_ts count with a lag of 3 to 5 clk_core
cycles (40 to 67 ns), which is less than one clk_ts period. Up to one
cycle passes before the first synchronizer stage samples a new count.
Three more go to the second stage, the second sample that the agreement
check needs, and the Gray to binary conversion. A fifth is added when the
first stage resolves to the old value.

Power
-----

The supply pins of the block are its met5 horizontal straps, which run
across the whole core but not over the keep-out. The chip grid connects to
them from above. Inside, met4 vertical straps feed the standard cells and
join each macro's supply ring.

The static IR drop inside the block is held to 3% per rail at the
workload's power. That figure takes 6 mW for each SRAM macro (48 mW for
eight) and about 25 mW of logic. The chip's own drop adds to it, so the
chip grid must stay within what remains of its total budget.

Scan
----

The block has two modes. In ``func`` the scan ports are static at 0. In
``shift`` both ``scan_mode`` and ``scan_en`` are 1 and ``clk_core`` runs
at 25 MHz (40 ns).

===========  ===  =====  =============================================
Port         Dir  Width  Function
===========  ===  =====  =============================================
scan_mode    in   1      1 in mode shift, held for the whole test
scan_en      in   1      1 while shifting
scan_in      in   8      chain inputs
scan_out     out  8      chain outputs
===========  ===  =====  =============================================

In shift the three clock gates are forced on, so every flop runs on
clk_core. The clk_ts domain is also clocked from clk_core, through a clock
mux, and the reset synchronizers are bypassed so that ``rst_n`` drives
every reset directly. ``rst_n`` must therefore be high while shifting.
There are eight chains, stitched by location after the first global
placement, and no chain ends on the first stage of a synchronizer.
