Verification
============

The top-level testbench (``tb/salida_agg_tb.sv`` with the block format
in ``tb/salida_codec_pkg.sv``) was written from the specification and the
interface specification alone. It drives the ports as the chip does and
checks every block that leaves the stream. The Python reference model
(``model/salida_model.py``) codes, decodes and orders blocks by the same
rules and checks the bench's blocks a second time from a log.

Testbench
---------

The bench drives clk_core at the period given by ``+period_ns`` (13.333 ns
in every run) and clk_ts at 100 ns with a random phase. It keeps its own
divide phase and drives ``div_sync`` in the cycle before clk_fab and
clk_smp rise together. Inputs change 1 ns after a clk_core rising edge and
outputs are sampled at the falling edge, so nothing races the edge in RTL
or in a netlist. Scan inputs are held at 0.

* **Decimators.** A new word is launched just after each edge at which
  clk_smp rises and held for four cycles. Words rotate over a set of
  groups, follow per-channel scripts, or take random groups and valid
  masks. Sample styles are full scale, full scale with every difference at
  least 5 (every code an escape at k = 0), small noise, random walks,
  ramps and mixtures.
* **AHB-Lite master.** Transfers are pipelined back to back. The bench also
  plays a second slave with wait states, so the block sees ``ahb_hready``
  low with its own select high. HREADY is the block's HREADYOUT while the
  block owns the data phase.
* **AXI4-Stream receiver.** TREADY is always high, held low, or random.

Every sample sent is queued for its channel as certain (sent while the
core runs) or optional (sent while ENABLE changes). Words sent during a
flush with ENABLE set are sorted once STATUS shows the flush has ended.
A reset of ``rst_n`` empties the queues, since it discards every block.

Checks
------

* **Blocks.** Each block is decoded with the k settings of its header and
  re-encoded. The code words and the padding must equal the encoding
  bit for bit: all fifteen words for a full block, and up to the end of
  the padding for a flushed one. A full block must meet the close rule at
  its last code and a flushed block must not. The decoded samples must
  follow the samples sent to that channel, in order. Skipped certain
  samples are drops, and are allowed only in the ``uneven`` run, where
  the gap flag must be set exactly on the block after them.
* **Headers.** Marker, reserved zeros, per-channel sequence numbers from
  0 after reset, the flush flag only after an accepted FLUSH and at most
  one flushed block per channel and flush, and K_MODE and K_INIT as they
  stood within 8 cycles before to 24 cycles after the opening sample was
  launched.
* **Timestamp.** Word 0 must lie between the bench's own clk_ts count 16
  cycles before the opening sample's launch, less 6, and its count 16
  cycles after. The window spans the synchronizer, the agreement check
  and a reset of ``ts_rst_n``.
* **Stream.** TVALID, TDATA and TLAST hold until TREADY, change only at
  clk_core rising edges, and TVALID is 0 while the core is in reset. Each
  block is 17 beats with TLAST on the last. In runs where k is fixed at 0
  the bench predicts every close, and the drain must not idle while a
  block closed more than 28 cycles ago has not started.
* **AHB-Lite.** With no transfer of the block in its data phase, HREADYOUT
  is 1 and HRESP is 0. Writes take no wait state, reads exactly one, and
  an ERROR takes two cycles. HREADYOUT and HRESP change only at clk_fab
  edges. A transfer whose address phase ends at the first or second
  clk_fab edge after ``rst_n`` rises, or while the fab domain is in reset,
  must get ERROR. Read data is compared with a register model.
* **End of run.** Every run stops its traffic, clears ENABLE, flushes and
  drains. No certain sample may be left, STATUS must be 0, FREE_BLOCKS
  0x00400040, DROP_WORDS 0, and DROP_SAMPLES and BLOCKS_SENT must equal
  what the bench counted.

A run passes when its last line is ``BENCH PASS``. A watchdog ends a run
with ``BENCH FAIL`` after 60,000 cycles.

Runs
----

Each run is selected by ``+test=NAME``. The ids in the last column are
the findings of the design review table.

================  ======================================================================  ==========
Run               What it does and checks                                                 Review
================  ======================================================================  ==========
``workload``      K_MODE 1, K_INIT 0, every group at full rate with full-scale samples.    R1
                  Measures samples per cycle and output rate over three block periods
                  of 1,216 cycles in steady state. No drop, no idle drain.
``stall``         The workload with TREADY low for 150 cycles, starting 900 cycles        R1
                  after a burst's first close, so it ends while that burst drains. No
                  drop, no idle drain after TREADY returns.
``uneven``        TREADY low across a lockstep close, then group 0 alone. Drops must      S1
                  equal DROP_SAMPLES, which is then cleared, and gap flags must be
                  exact. Prints ``FIGURE dropped_samples``.
``resets``        Starts out of reset with unknown state. ``rst_n`` alone at 8 cycles     R2, R4, S3
                  and longer, released in each clk_smp phase, ``ts_rst_n`` alone at 2
                  clk_ts periods, both together. ``div_sync`` moves to the next phase
                  during reset, and stops after a single pulse in one round. A write
                  in the first, second or third clk_fab cycle after release.
``axi_reset``     ``rst_n`` falls at eight points of a clk_core cycle while a block is     S3
                  on the stream, with random TREADY.
``ahb``           Reset values, read-back of every writable register, reserved bits,      R4, R6, R11
                  read-only registers, 8, 16 and 64-bit sizes, IDLE and BUSY with
                  HSEL high, another slave's transfers with wait states, unmapped
                  addresses, BLOCKS_SENT clear, TIME_LO and TIME_HI, and 30 pipelined
                  transfers across ``rst_n``. DROP_WORDS stays 0 with all groups used.
``flush``         Three flushes with k fixed at 0. Channel c is scripted to fill c of     R3
                  the open word in words 2 to 4, then in word 14 (fills from 40 write
                  word 15 as all ones), then c mod 40 in word 15. 192 flushed blocks.
``enable_flush``  Full traffic with adaptive k. FLUSH with ENABLE set is ignored. Then     S2
                  CTRL and FLUSH are written back to back, FLUSH_BUSY is read, ENABLE
                  is set during the flush and must take effect only at its end.
``kchange``       Adaptive k on small, mixed and full-scale signals, with K_MODE and       R5
                  K_INIT written six times while running and once across a flush.
``random``        Drain order first: from reset, with TREADY low, up to 24 channels      R1
                  get 1 to 4 blocks each under random weights, and the order after
                  TREADY rises must be the weighted round robin of the specification.
                  Then random groups, valid masks, weights, K settings and TREADY.
================  ======================================================================  ==========

The drain order is predictable only in that first phase of ``random``.
The drain takes its first block or two while the others are still closing,
so up to three early choices are taken as seen, and every later choice
must match the model. The run list in ``design.json`` adds ``random`` with
a second seed.

Reference model
---------------

``python3 model/salida_model.py --self-test`` round-trips random streams in
both k modes through encoder, blocks and decoder, flushes at every bit
count an open block can hold (0 to 935), flips single bits of a full block
to show that each corruption is caught, and checks the drain order on a
small case.

With ``+dump`` the bench prints every word it sent (with its status), every
accepted beat, every cut block and every reset. ``python3
model/salida_model.py --check LOG`` then decodes and re-encodes every
block with the model's own code, matches it against the samples sent, and
checks sequence numbers, gap flags and drops.

Running
-------

The bench needs the kit's cell models with ``-DFUNCTIONAL -DUNIT_DELAY=``
and the SRAM model. The SRAM model prints every access unless its
``VERBOSE`` parameter is 0, so we build from a copy with that change::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module salida_agg_tb \
      CELL_MODELS SRAM_MODEL RTL_FILES \
      tb/salida_codec_pkg.sv tb/salida_agg_tb.sv
    obj_dir/salida_agg_tb +test=workload +period_ns=13.333

The same files also run in the four-state simulator (see ``tools/``).

Results
-------

All runs were measured in Verilator on the RTL of this commit. Every run
also passes in the four-state simulator, and in Verilator from random
start states (``+verilator+rand+reset+2``, seeds 2 and 3).

==================  =======  =========  ======  ================================
Run                 Cycles   Blocks     Time    Result
==================  =======  =========  ======  ================================
workload            8,416    384        0.20 s  pass
stall               7,207    320        0.20 s  pass
uneven              5,678    232        0.14 s  pass, 57 samples dropped
resets              4,444    73         0.10 s  pass
axi_reset           3,744    32         0.08 s  pass
ahb                 2,165    56         0.05 s  pass
flush               6,712    192        0.16 s  pass
enable_flush        4,613    128        0.11 s  pass
kchange             4,450    107        0.11 s  pass
random              6,904    100        0.16 s  pass
random, seed 2      7,896    148        0.18 s  pass
==================  =======  =========  ======  ================================

The workload gives 2.0000 samples per cycle and 4.2948 Gb/s, against
the expected 64 x 1,088 bits per 1,216 cycles (4.2947 Gb/s at 13.333 ns).
The model's cross-check of every run's ``+dump`` log agrees with the bench
on every block.

Not covered
-----------

* A counter increment and a clearing write in the same cycle. The bench
  clears counters only while they are still.
* An out-of-range group. At 64 channels every 3-bit group is valid.
* The drain order under traffic. It is checked only where every block is
  queued before TREADY rises.
* A flush with ENABLE set again under full-scale traffic. The flush queues
  every open block at once and the channels reopen one rotation after it
  ends, so a lane needs all 64 blocks and any block already queued makes a
  sample drop, as the pool budget allows. The ``enable_flush`` run keeps
  the traffic light enough that the queues are short.
* Netlists, scan shift and the reset X-check, which have their own runs.
