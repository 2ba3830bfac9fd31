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
* **AXI4-Stream receiver.** TREADY is always high, held low, random, or
  high in fixed windows.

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
* **Flush.** Every FLUSH write that the register model accepts is
  followed by a STATUS read whose address phase directly follows the
  write's, and that read must show FLUSH_BUSY.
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
``workload``      K_MODE 1, K_INIT 0, every group at full rate with full-scale samples.   R1
                  Measures samples per cycle and output rate over three block periods
                  of 1,216 cycles in steady state. No drop, no idle drain.
``stall``         The workload with TREADY low for 150 cycles, starting 900 cycles        R1
                  after a burst's first close, so it ends while that burst drains. No
                  drop, no idle drain after TREADY returns. Then channel 37 alone at
                  full rate with weight 0: three closes with TREADY low, which must
                  leave back to back, and the take against close sweep below.
``uneven``        TREADY low across a lockstep close, then group 0 alone. Drops must      S1
                  equal DROP_SAMPLES, which is then cleared, and gap flags must be
                  exact. Prints ``FIGURE dropped_samples``.
``resets``        Starts out of reset with unknown state. ``rst_n`` alone at 8 cycles     R2, R4, S3
                  and longer, released in each clk_smp phase, ``ts_rst_n`` alone at 2
                  clk_ts periods, both together. ``div_sync`` moves to the next phase
                  during reset, and stops after a single pulse in one round. A write
                  in the first, second or third clk_fab cycle after release.
``axi_reset``     ``rst_n`` falls at eight points of a clk_core cycle while a block is    S3
                  on the stream, with random TREADY.
``ahb``           Reset values, read-back of every writable register, reserved bits,      R4, R6, R11
                  read-only registers, 8, 16 and 64-bit sizes, IDLE and BUSY with
                  HSEL high, another slave's transfers with wait states, unmapped
                  addresses, BLOCKS_SENT clear, TIME_LO and TIME_HI, and 30 pipelined
                  transfers across ``rst_n``. DROP_WORDS stays 0 with all groups used.
``flush``         Three flushes with k fixed at 0. Channel c is scripted to fill c of     R3
                  the open word in words 2 to 4, then in word 14 (fills from 40 write
                  word 15 as all ones), then c mod 40 in word 15. 192 flushed blocks.
                  Then 24 flushes of one channel each, filled to 40 to 63 bits in
                  words 1 to 14, and a second FLUSH write right behind the first.
``enable_flush``  Full traffic with adaptive k. FLUSH with ENABLE set is ignored. Then    S2
                  CTRL and FLUSH are written back to back, FLUSH_BUSY is read, ENABLE
                  is set during the flush and must take effect only at its end.
``kchange``       Adaptive k on small, mixed and full-scale signals, with K_MODE and      R5
                  K_INIT written six times while running and once across a flush.
``random``        Drain order first, in two rounds. With TREADY low, up to 24 channels    R1
                  get 1 to 4 blocks each, and the order after TREADY rises must be the
                  weighted round robin of the specification. Then random groups,
                  valid masks, weights, K settings and TREADY.
``refill``        The workload, flushed 300 cycles after a burst's close with ENABLE      S1, S2
                  set again during the flush. Drops must equal DROP_SAMPLES and gap
                  flags must be exact. A second round clears DROP_SAMPLES and
                  BLOCKS_SENT 24 times while samples drop and blocks leave.
================  ======================================================================  ==========

The run list in ``design.json`` adds ``random`` with a second seed.

Drain order
~~~~~~~~~~~

The order is predictable only while every block is queued before TREADY
rises. The first round starts from reset, so the drain's search starts at
channel 0. The second round uses channels 24 to 47 and starts from the
state in which the first round left the drain, which the model carries
over. Its weights are written after every block has closed, while the
eight channels of group 6 code zeros throughout, too few to close a block.
The drain takes its first block or two while the others are still
closing, so up to three early choices are taken as seen, under the weights
in force at the time, and every later choice must match the model.

Collision cases
~~~~~~~~~~~~~~~

The protocol models found three cases, and each has its own check.

* **Second all-ones word.** The three flush rounds of ``flush`` already
  write the second all-ones word (fills 40 to 63 in words 2 to 4, and
  word 15 after word 14), but with all 64 blocks closing together the
  drain takes those blocks long after the second flush round. The 24
  single-channel flushes leave nothing else queued, so the drain takes
  the block at once and reads the next word within about 17 cycles of the
  close, before a second round 32 cycles later. A block closed in the
  first round would show a stale word there, which the word-by-word
  comparison catches.
* **Search wraps to the current channel.** Channel 37 alone, with weight
  0, closes three or more blocks while TREADY is low. Every block after
  the first needs the search to come back to channel 37, and the drain
  must not idle while one is queued.
* **Take and close on a one-block queue.** TREADY is low while channel 37
  closes a block every 152 cycles, and high for 17 cycles in every 153,
  60 times. Each window must carry exactly one block, so the drain is
  held on one block between windows and the point at which it takes the
  next one moves one cycle later against the channel's closes at every
  block. The sweep starts 30 cycles short of the close, and the take of
  the only queued block meets the next close once in the 60 blocks, as
  long as the latency from a close to the drain being ready lies within
  those 30 cycles (about 12 cycles from launch to close, and at most 17
  read slots after the release). The bench cannot see the case itself.
  It checks that every block leaves exactly once and in order, through
  sequence numbers and samples.

Counter clears
~~~~~~~~~~~~~~

In the second round of ``refill`` each clear is a write followed by a read
of the same counter, with the read's address phase directly behind the
write's. Since the clear wins over a count in the same cycle, the read
may hold only what was counted after the clear. BLOCKS_SENT may hold the
blocks whose last beat came from 4 cycles before the write was issued.
Drops are known only when the channel's next block arrives, so
DROP_SAMPLES is checked after the traffic, against the samples launched
from 20 cycles before the write was issued, and at least 6 of the 24
clears must fall among such drops. A clear lost to a count would leave
the drops or blocks since the previous clear, 40 to 60 cycles earlier.
A clear that kept the count of its own cycle cannot be told from one more
cycle of latency and is not detected.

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

All runs were measured in Verilator on the RTL of this commit, with the
RTL's own assertions on.

==================  =======  =========  ======  ================================
Run                 Cycles   Blocks     Time    Result
==================  =======  =========  ======  ================================
workload            8,416    384        0.23 s  pass
stall               17,685   388        0.42 s  pass
uneven              5,682    232        0.14 s  pass, 57 samples dropped
resets              4,444    73         0.11 s  pass
axi_reset           3,744    32         0.10 s  pass
ahb                 2,165    56         0.06 s  pass
flush               13,394   216        0.33 s  pass, idle flush 72 cycles
enable_flush        4,613    128        0.11 s  pass
kchange             4,682    106        0.12 s  pass
random              9,888    173        0.23 s  pass
random, seed 2      11,226   204        0.28 s  pass
refill              10,948   476        0.27 s  pass, 397 samples dropped twice
==================  =======  =========  ======  ================================

The workload gives 2.0000 samples per cycle and 4.2948 Gb/s, against
the expected 64 x 1,088 bits per 1,216 cycles (4.2947 Gb/s at 13.333 ns).
The model's cross-check of the ``+dump`` logs of ``stall``, ``flush``,
``random`` and ``refill`` agrees with the bench on every block and on the
794 dropped samples. In the second round of ``refill``, 15 of the 24
DROP_SAMPLES clears fell among drops. Every new check was seen to fail once
with a deliberately wrong expectation.

From random start states (``+verilator+rand+reset+2``, seeds 2 and 3)
every run passes only with ``+verilator+noassert``. With the RTL's
assertions on, one of them fails at the first clk_core edge, before the
reset synchronizers have asserted the reset (``u_drain.beats_apart``,
``u_flush.stopped_during_flush`` or ``u_blocks`` free-list checks,
depending on the seed). This was seen with the bench of the previous
commit as well.

The new phases of ``stall``, ``flush``, ``random`` and ``refill`` have not
yet been run in the four-state simulator. The other runs passed there on
the previous bench.

Sign-off mutants
----------------

With these runs the sign-off mutant check catches 49 of its drawn mutants,
among them the flush start moved one clk_core cycle late, which fails the
STATUS read right behind the FLUSH write. One survives: the even lane's
pool write enable of pair 0 stuck at 1, which rewrites the row last
written with the data last written while the lane is idle. That row
holds the same data, and a block is read only after its owner has written
every word that a decoder needs, so no port can show the difference.

Not covered
-----------

* An out-of-range group. At 64 channels every 3-bit group is valid.
* A counter clear that keeps the count of its own cycle, which looks the
  same as one more cycle of counter latency.
* The drain order while blocks close during the choices. It is checked
  only where every block is queued before TREADY rises.
* The samples around the end of a flush in ``refill``. The decimators stop
  before ENABLE is cleared and start again once STATUS shows the flush has
  ended, so that every drop can be counted. The words sent while ENABLE
  changes are covered by ``enable_flush``.
* Netlists, scan shift and the reset X-check, which have their own runs.
