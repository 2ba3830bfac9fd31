Verification
============

The top-level testbench (``tb/salida_agg_tb.sv`` with the block format
in ``tb/salida_codec_pkg.sv``) was written from the specification and the
interface specification alone.

The same bench checks both levels, ``salida_agg`` and ``salida_agg64``
(section Levels). For ``salida_agg`` this note describes the bench of
releases 1.1 to 1.3: the bench of release 1.0 with the MIN_FREE and pool
model checks of ECO 1, and with the SRAM model ``tb/sram_model.sv``, which
stops on a write and a read of one row. The bench of release 1.0 stays
at its commit (261b8de), without the MIN_FREE and pool model checks, with
ID 0x00380200 and with offset 0x01C read as unmapped, and its results are
those of run 017. It drives the ports as the chip does and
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
  groups, follow per-channel scripts, replay a list of groups and valid
  masks, or take random groups and valid masks. Words of group 7 can be
  put among the traffic, each with at least one valid bit. Sample styles
  are full scale, full scale with every difference at least 5 (every code
  an escape at k = 0), small noise, random walks, ramps and mixtures.
* **AHB-Lite master.** Transfers are pipelined back to back. The bench also
  plays a second slave with wait states, so the block sees ``ahb_hready``
  low with its own select high. HREADY is the block's HREADYOUT while the
  block owns the data phase.
* **AXI4-Stream receiver.** TREADY is always high, held low, random, or
  high in fixed windows.

Every sample sent is queued for its channel as certain (sent while the
core runs) or optional (sent while ENABLE changes). After a write of
ENABLE = 1 the bench reads STATUS until RUNNING is 1 and holds the words
sent meanwhile. Those launched more than 10 cycles before the last read
without RUNNING ended are taken as ignored, those launched more than 4
cycles after the first read with RUNNING ended as certain, and the few
between as optional. A reset of ``rst_n`` empties the queues, since it discards every
block.

A run may chain several tests (``+test=resets,axi_reset``). Each test ends
with the block stopped, flushed and drained, and the next starts from
there with its registers as the last test wrote them.

The RTL's assertions are turned off at time 0 and turned on at the
clk_core edge after the bench has seen all four domains enter reset
(clk_core and clk_smp at the second edge of their clock with ``rst_n``
low, clk_fab at the third, clk_ts when ``ts_rst_n`` is low). Before that a
domain's state is whatever the simulator started with, so an assertion
could fire on it. Verilator applies ``$asserton`` and ``$assertoff`` to
the whole design whatever scope they name, and the sign-off bench check
forbids naming a scope inside the design, so the domain whose reset acts
last turns on the assertions of all four.

Checks
------

* **Blocks.** Each block is decoded with the k settings of its header and
  re-encoded. The code words and the padding must equal the encoding
  bit for bit: all fifteen words for a full block, and up to the end of
  the padding for a flushed one. A full block must meet the close rule at
  its last code and a flushed block must not. The decoded samples must
  follow the samples sent to that channel, in order, so a sample of a word
  that should have been ignored fails the check as surely as a lost one.
  Skipped certain samples are drops, and are allowed only in the
  ``refill`` run, where the gap flag must be set exactly on the block after
  them.
* **Headers.** Marker, reserved zeros, a channel below 56, per-channel
  sequence numbers from 0 after reset, the flush flag only after an
  accepted FLUSH and at most one flushed block per channel and flush, and
  K_MODE and K_INIT as they stood within 8 cycles before to 24 cycles after
  the opening sample was launched.
* **Timestamp.** Word 0 must lie between the bench's own clk_ts count 16
  cycles before the opening sample's launch, less 6, and its count 16
  cycles after. The window spans the synchronizer, the agreement check
  and a reset of ``ts_rst_n``.
* **Stream.** TVALID, TDATA and TLAST hold until TREADY, change only at
  clk_core rising edges, and TVALID is 0 while the core is in reset. Each
  block is 17 beats with TLAST on the last.
* **Drain.** In runs where k is fixed at 0 and every sample is certain,
  the bench predicts every close. The drain must not idle while a block
  whose closing sample was launched more than 28 cycles ago has not
  started. Two blocks in a row from one lane are allowed only if no block
  of the other lane whose closing sample was launched 28 cycles or more
  before the first header is still unsent at the second header.
* **AHB-Lite.** With no transfer of the block in its data phase, HREADYOUT
  is 1 and HRESP is 0. Writes take no wait state, reads exactly one, and
  an ERROR takes two cycles. HREADYOUT and HRESP change only at clk_fab
  edges. A transfer whose address phase ends at the first or second
  clk_fab edge after ``rst_n`` rises, or while the fab domain is in reset,
  must get ERROR. Read data is compared with a register model, in which
  bits 31:16 of WEIGHT3 and ID (0x00380201) are read-only.
* **Pool.** The bench counts each lane's free blocks itself, from the
  words it launches and the beats it takes (`Pool model`_). Every
  FREE_BLOCKS read must equal that count, and every MIN_FREE read the
  lowest count since its last load or ``rst_n``, with reserved bits 0.
* **Flush.** Every FLUSH write that the register model accepts is
  followed by a STATUS read whose address phase directly follows the
  write's, and that read must show FLUSH_BUSY.
* **Enable.** While the bench waits for RUNNING after a write of
  ENABLE = 1, every STATUS read but the one right behind the write must
  show ENABLE_PENDING, and a read with RUNNING must show neither
  ENABLE_PENDING nor FLUSH_BUSY.
* **End of run.** Every test stops its traffic, clears ENABLE, flushes and
  drains. No certain sample may be left, STATUS must be 0, FREE_BLOCKS
  0x00400040, DROP_SAMPLES and BLOCKS_SENT must equal what the bench
  counted, and DROP_WORDS must lie between the group 7 words sent while
  the core ran and those plus the ones sent while ENABLE changed.
  MIN_FREE must hold the test's low. It is then loaded, and the read right
  behind the write must give 0x00400040, so the next test starts from a
  known low.

A run passes when its last line is ``BENCH PASS``. A watchdog ends a run
with ``BENCH FAIL`` after 60,000 cycles.

Runs
----

Each run is selected by ``+test=NAME``, and the ids in the last column are
the findings of the design review table. The runs are those of
``design.json``, which holds at most twelve, so some chain two tests.
Two runs start from random register and memory contents
(``+verilator+rand+reset+2`` with ``+verilator+seed+2`` and ``+3``) with
the assertions on.

================================  =================================================================  ============
Run                               What it does and checks                                            Review
================================  =================================================================  ============
``workload``                      K_MODE 1, K_INIT 0, every group at full rate with full-scale       R1
                                  samples. Measures samples per cycle and output rate over three
                                  block periods of 1,064 cycles in steady state. No drop, no idle
                                  drain. Then three more bursts load MIN_FREE against takes and
                                  returns (see Pool model).
``stall``                         The workload with TREADY low for 150 cycles, starting 900 cycles   R1
                                  after a burst's first close, so it ends while that burst drains.
                                  No drop, no idle drain after TREADY returns. MIN_FREE read
                                  halfway through the stall must equal the model's low. Then
                                  channel 37 alone at full rate with weight 0: three closes with
                                  TREADY low, which must leave back to back, with MIN_FREE loaded
                                  when TREADY falls and read every 76 cycles, so that the odd
                                  lane's low falls by one at each reopen. Then the take against
                                  close sweep below.
``uneven``                        TREADY low across a lockstep close (318 cycles, from 124 cycles    S1
                                  before it), then group 0 alone, then every group again. No drop.
``weights``                       WEIGHT 1 on the odd channels and 0 on the even ones, the           V1
                                  reverse, and 3 on the odd ones. For each, a lockstep close under
                                  full traffic, then group 0 alone for 1,600 cycles, once with
                                  TREADY always high and once low for 150 cycles from the close.
                                  No drop, and the lanes alternate.
``worst``                         Replays ``tests/cases/pool_worst.json``, the worst 56-channel      S1
                                  pattern of the pool cycle model: its words, weights, k settings
                                  and TREADY window. No drop. FREE_BLOCKS is read throughout, every
                                  read must equal the pool model, and the blocks in use must not
                                  exceed the model's peak. At the end MIN_FREE must equal the
                                  model's lowest count exactly and show at most the model's peak in
                                  use (at least 5 free) in each lane.
``enable_wait``                   Under full traffic: a lockstep close, the reopen, ENABLE = 0,      V2, R11
                                  FLUSH 60 cycles later and ENABLE = 1 12 cycles after that, once
                                  with TREADY always high and once low for 150 cycles from the
                                  close, with one word in ten of group 7 from ENABLE = 0 on.
                                  ENABLE_PENDING must show until the drain has taken every block
                                  queued before the write, at most one of those blocks may leave
                                  after RUNNING is read as 1, and RUNNING must follow within 40
                                  cycles of the last. Words sent while pending must be ignored and
                                  not counted. Two bursts follow with no drop.
``enable_flush``                  Full traffic with adaptive k. FLUSH with ENABLE set is ignored.    S2
                                  Then CTRL and FLUSH are written back to back, FLUSH_BUSY is read,
                                  and ENABLE is set during the flush and must take effect only once
                                  the flush has ended and no block is queued.
``resets``                        ``rst_n`` alone at 8 cycles and longer, released in each clk_smp   R2, R4, S3
                                  phase, ``ts_rst_n`` alone at 2 clk_ts periods, both together.
                                  ``div_sync`` moves to the next phase during reset, and stops
                                  after a single pulse in one round. A write in the first, second
                                  or third clk_fab cycle after release, with a MIN_FREE read right
                                  behind it. MIN_FREE is read before every reset and must be below
                                  64, and after ``rst_n`` it must read 0x00400040. After
                                  ``ts_rst_n`` alone, a MIN_FREE read in the first clk_fab cycle
                                  must keep the model's low. Runs 24 cycles out of reset from the
                                  start state before the first reset.
``axi_reset``                     ``rst_n`` falls at eight points of a clk_core cycle while a block  S3
                                  is on the stream, with random TREADY. MIN_FREE must be below 64
                                  before each reset. Four MIN_FREE reads follow the release from
                                  the first clk_fab cycle on: those in the first two cycles get
                                  ERROR, and the others must read 0x00400040.
``reset_reads``                   32-bit reads of ID back to back, with HREADY following HREADYOUT,  R4
                                  across 16 pulses of ``rst_n``. The pulse falls in each of the
                                  four clk_core cycles of a read's data phase (two in the wait
                                  state, two in the data cycle) and is held 8 to 11 cycles plus a
                                  random multiple of 4 up to 12, so the release meets each of the
                                  four as well. The bench counts the clk_fab edges at which it sees
                                  ``rst_n`` low (F1, F2, ...) and high (H1, H2, ...). A read whose
                                  address phase ends before F1, at F1 or F2, or from H3 on must
                                  take one wait state and then OKAY with ID, and any other read
                                  exactly the two-cycle ERROR. Reads must end their address phase
                                  at each of F1 to F4 and H1 to H4. The bench prints how many reads
                                  it checked as OKAY and as ERROR, and fails if either is 0.
``ahb``                           Reset values, read-back of every writable register, reserved       R4, R6
                                  bits, read-only registers, 8, 16 and 64-bit sizes, IDLE and BUSY
                                  with HSEL high, another slave's transfers with wait states,
                                  unmapped addresses, BLOCKS_SENT clear, TIME_LO and TIME_HI, and
                                  30 pipelined transfers across ``rst_n``. MIN_FREE reads
                                  0x00400040 after reset and after a write, whose data it ignores.
                                  After traffic on group 0, with the queued blocks back, MIN_FREE
                                  is below the present counts: writes of every other size must
                                  leave it, and a 32-bit write must load them.
``kchange``                       Adaptive k on small, mixed and full-scale signals, with K_MODE     R5
                                  and K_INIT written six times while running and once across a
                                  flush, after which ENABLE waits for the queues to empty.
``flush``                         Three flushes with k fixed at 0. Channel c is scripted to fill c   R3
                                  of the open word in words 2 to 4, then c + 8 in word 14 (fills
                                  from 40 write word 15 as all ones), then c mod 40 in word 15.
                                  168 flushed blocks. Then 24 flushes of one channel each, filled
                                  to 40 to 63 bits in words 1 to 14, and a second FLUSH write right
                                  behind the first.
``random``                        Drain order first, in two rounds. With TREADY low, up to 24        R1, R11
                                  channels get 1 to 4 blocks each, and the order after TREADY rises
                                  must follow the lane alternation and each lane's weighted round
                                  robin. Then one word in five of group 7 among every other group
                                  at full rate, with DROP_WORDS read exactly. Then random groups
                                  (one word in twenty of group 7), valid masks, weights, K settings
                                  and TREADY.
``refill``                        The workload with TREADY low for 900 cycles from a lockstep        S1
                                  close, so the next burst finds too few free blocks. Drops must
                                  equal DROP_SAMPLES and gap flags must be exact. A second round
                                  clears DROP_SAMPLES and BLOCKS_SENT 24 times while samples drop
                                  and blocks leave.
================================  =================================================================  ============

The twelve runs of ``design.json`` are ``workload``, ``stall``,
``uneven``, ``weights``, ``worst``, ``enable_wait,enable_flush``,
``resets,axi_reset,reset_reads`` from random start seed 2,
``ahb,kchange,scanclock``, ``flush``, ``random``, ``random +seed=2``
from random start seed 3, and ``refill``.

Drain order
~~~~~~~~~~~

The order is predictable only while every block is queued before TREADY
rises. The first round starts from reset, so the drain starts with the
even lane and both lanes' searches at lane channel 0. Channels 0 and 1
close their first blocks in the same cycle, so the first block must be
channel 0's. The second round uses channels 24 to 47 and starts from the
state in which the first round left the drain (each lane's current channel
and count, and the lane of the last block), which the model carries over.
Its weights are written after every block has closed, while the eight
channels of group 6 code zeros throughout, too few to close a block. The
drain takes its first block or two while the others are still closing, so
up to three early choices are taken as seen, under the weights in force
at the time, and every later choice must match the model.

Collision cases
~~~~~~~~~~~~~~~

The protocol models found three cases, and each has its own check.

* **Second all-ones word.** The three flush rounds of ``flush`` already
  write the second all-ones word (fills 40 to 55 in words 2 to 4, and
  word 15 after word 14), but with all 56 blocks closing together the
  drain takes those blocks long after the second flush round. The 24
  single-channel flushes leave nothing else queued, so the drain takes
  the block at once and reads the next word within about 17 cycles of the
  close, before a second round 28 cycles later. A block closed in the
  first round would show a stale word there, which the word-by-word
  comparison catches.
* **Search wraps to the current channel.** Channel 37 alone, with weight
  0, closes three or more blocks while TREADY is low. Every block after
  the first needs the odd lane's search to come back to its lane channel
  18, and the drain must not idle while one is queued.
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

Pool model
~~~~~~~~~~

The bench keeps each lane's count of free blocks itself. It does not
read FREE_BLOCKS for it, so a count that is wrong in the design shows as
a mismatch instead of being copied. Counts are numbered by bench cycle:
count t is the lane's count after the clk_core edge that starts cycle t.

* A block is taken at the edge that ends stage L2 of its opening sample.
  From the cycle in which the bench launches the word, that is 4 cycles to
  the clk_smp edge, 1 to the copy into clk_core, the sample's slot (0 to
  3) and 3 for L0 to L2, so 8 cycles plus the slot. The bench runs its own
  coder on every sample that the core takes, so it knows which samples
  open a block. A flush closes every open block.
* A block comes back at the edge that starts the cycle before the one in
  which the bench sees its last beat accepted. This follows from the read
  latency of the specification (address at an edge, data after the
  falling edge, the register beside the macro, the output FIFO and its
  output register) and from the return in the cycle after the read of
  word 15. We take the output FIFO to hold only the beats in flight, so
  that latency is back a few cycles after TREADY returns. When TREADY was
  low with TVALID high within 8 cycles of the last beat, the read may
  have gone out at any time after the header was accepted, and the return
  is known only within that window.
* ``rst_n`` returns every block at the edge at which the core enters
  reset, the second edge with ``rst_n`` seen low. A block cut off on the
  stream may have come back before.

A read whose address phase ends at edge A shows count A + 1 in
FREE_BLOCKS, and in MIN_FREE the lowest count from L to A. A MIN_FREE
write whose data phase ends at edge W loads count W at edge W + 1 and
count W + 1 at edge W + 2, so L is W + 1, or W for the read right behind
the write. After ``rst_n``, L is the edge at which the core entered
reset. Reads are compared at the end of each test and at each reset,
once every return before them is known. Where a return is known only
within a window, a read must lie between the lowest and the highest count
that the window allows. The reads made for the MIN_FREE checks of the
runs table must find a single count.

The model is in doubt from the launch of a word that may or may not be
taken (words sent while ENABLE changes), from an opening sample whose K
settings were written within 12 cycles of its launch, and from a sample
that may find its lane without a free block. It stays in doubt until the
next reset, or until the end of the test, when every block is back.
Reads in doubt are counted but not compared. This leaves
``enable_wait``, ``enable_flush``, ``kchange`` and ``refill`` with no
MIN_FREE check but the one at the end of the test. In ``resets`` the rounds of
``rst_n`` before a ``ts_rst_n`` round start the words only once RUNNING
is read, and in ``ahb`` ENABLE is set before the group 0 words start, for
the same reason.

In ``workload`` three bursts after the measurement load MIN_FREE against
the reopen after a lockstep close, in which each lane takes a block in
every cycle for 28 cycles. Each burst has five loads, each with a read
right behind it, back to back and from a later offset in each burst, and
four reads after them. While the burst drains, at one block every 17
cycles, 17 more loads follow, each with a read right behind it and one
more read. The run fails unless 10 loads meet a count that falls at one
of their two edges and 2 meet a return at their second edge, where the
field must take the higher count.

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

Levels
------

One bench serves both levels. It takes the level from the define that
each design description passes (``SALIDA_AGG`` in ``design.json``,
``SALIDA_AGG64`` in ``designs/salida_agg64.json``) and overrides no
parameter. With neither define, or with both, it does not compile, in
Verilator and in the four-state simulator alike. The level sets these
values, and every other check is the same at both.

========================================  ===============================  =================================
Bench value                               ``salida_agg``                   ``salida_agg64``
========================================  ===============================  =================================
design under test                         ``salida_agg``                   ``salida_agg64``
channels, blocks a lane                   56, 64                           64, 96
ID                                        0x00380201                       0x00400201
FREE_BLOCKS and MIN_FREE after reset      0x00400040                       0x00600060
WEIGHT3 bits 31:16                        read 0                           channels 56 to 63
words of group 7                          dropped, counted in DROP_WORDS   coded, DROP_WORDS stays 0
``worst`` pattern                         ``tests/cases/pool_worst.json``  ``tests/cases/pool_worst64.json``
``refill`` stall from the lockstep close  900 cycles                       2,532 cycles
========================================  ===============================  =================================

At 64 channels the words of group 7 that ``random``, ``enable_wait`` and
``random, seed 2`` put among the traffic carry samples of channels 56 to
63, which the bench expects like any other. ``random`` then checks that
DROP_WORDS reads 0 after the group 7 traffic and at the end of each
test, and that samples of group 7 arrived (1,800 of them from 426 words
in ``random``). Its drain-order check gets a third round over channels
40 to 63, so that the weights of channels 56 to 63 set the order.

The ``worst`` case file must name the level's channels and blocks a lane
(a file without ``lane_blocks``, as written before the derivative, stands
for 64). In ``refill`` a 96-block lane holds a second burst whole with
TREADY low, so the stall lasts past the third burst's first close. The
pool then refills about 1,100 cycles after TREADY returns, after the
counter clears have ended, and the second round runs on for 500 more
cycles, so that every drop is followed by a block with the gap flag.
The stall of ``stall`` ends 14 cycles before the next burst's first
close at both levels (900 cycles after the close at 56 channels, 1,052
at 64).

Each test runs in a process of its own, started by the main process.
Verilator then compiles one function per test instead of one function of
about 420,000 lines for the whole bench, and a build takes about a
minute instead of about fourteen. The runs of ``salida_agg`` print
exactly what they printed in release 1.3.

Results of ``salida_agg64``
---------------------------

Measured by the sign-off bench check in Verilator on the derivative's
RTL. Time is the simulator's processor time, 9.4 s for the twelve runs
(7.8 s at ``salida_agg`` in the same sign-off run).

=====================================  =======  ======  ======  ==============================================
Run                                    Cycles   Blocks  Time    Result
=====================================  =======  ======  ======  ==============================================
workload                               12,074   576     0.83 s  pass, 14 loads met falling counts, 3 returns
stall                                  17,775   388     0.99 s  pass
uneven                                 5,506    232     0.36 s  pass, no drop
weights                                29,786   1,248   1.80 s  pass, no drop in any of the six cases
worst                                  5,739    248     0.35 s  pass, no drop, at most 66 and 66 blocks in use
enable_wait, enable_flush              19,958   656     1.11 s  pass, ENABLE pending 2,028 and 2,164 cycles
resets, axi_reset, random start 2      8,097    99      0.41 s  pass
ahb, kchange, scanclock                7,911    149     0.46 s  pass (``scanclock`` added later, below)
flush                                  13,294   216     0.59 s  pass, idle flush 72 cycles
random                                 15,746   264     0.86 s  pass, 1,800 samples of group 7, DROP_WORDS 0
random, seed 2, random start 3         16,006   287     0.78 s  pass, 1,871 samples of group 7, DROP_WORDS 0
refill                                 17,974   593     1.05 s  pass, 1,195 samples dropped in each round
=====================================  =======  ======  ======  ==============================================

The workload gives 2.0000 samples per cycle and 4.2948 Gb/s, the same as
at 56 channels: 64 x 1,088 bits per 1,216 cycles. In ``worst`` the
fewest free blocks read were 30 in each lane, 1,413 cycles after word 0,
against the cycle model's peak of 66 and 67 in use at cycle 1,406, and
MIN_FREE read 30 and 30 at the end. In ``stall`` MIN_FREE read 34 and 33
during the 2 us stall. In ``refill`` all 24 DROP_SAMPLES clears fell
among drops.

All twelve runs also pass in the four-state simulator from an unknown
start, and the two random-start runs from random two-state starts of
``salida_agg64`` with seeds 2 and 3. The model's cross-check
(``salida_model.py --check LOG --channels 64``) agrees with the bench on
every block of the twelve ``+dump`` logs, 4,956 blocks, and on the 2,390
dropped samples of ``refill``. At ``salida_agg`` it agrees on 4,228
blocks and the 474 dropped samples of ``refill``.

Since run 039 the group ``resets,axi_reset,reset_reads`` takes the place
of ``resets,axi_reset``. In that run's sign-off bench it runs 10,417
cycles at ``salida_agg64`` (316 reads across ``rst_n`` checked as OKAY
and 68 as ERROR) and 10,405 at ``salida_agg`` (319 and 65), and passes;
it also passes in the four-state simulator at both levels. The model's
cross-check of the twelve logs of run 039 agrees on 5,004 blocks at
``salida_agg64`` and 4,276 at ``salida_agg``, and on the dropped
samples of ``refill`` (2,390 and 474).

Coverage and mutants
--------------------

========================  =========================  =========================
Figure                    ``salida_agg``             ``salida_agg64``
========================  =========================  =========================
lines                     99.36% (625 of 629)        99.68% (614 of 616)
branches                  99.18%                     99.58%
mutants, all              29 of 30                   30 of 30
mutants, control logic    20 of 20                   20 of 20
========================  =========================  =========================

The figures are those of the sign-off's coverage and mutant checks on the
bench with ``scanclock``. Before that test the branches stood at 97.14%
and 97.49%, since the reset muxes of mode shift were not reached, and
mutant 15 of ``salida_agg64`` (the clk_core input of the clk_ts scan
clock mux inverted) survived. What is left of coverage is the saturation
of DROP_SAMPLES, and at 56 channels the saturation of DROP_WORDS. At 64
channels the out-of-range logic is not built, so it is not counted.

One survivor is left, mutant 30 of ``salida_agg``: bit 1 of
``return_block`` stuck at 1 in ``return_block >= LANE_BLOCKS``
(``agg_blocks``). With four pairs the block number has 7 bits and
LANE_BLOCKS is 64, so the comparison reads bit 6 alone, and evaluating it
over all 128 block numbers gives the same result with and without the
mutant. The mutant check's proof did not decide it in time.

Scan clock
~~~~~~~~~~

The run ``ahb, kchange`` also runs ``scanclock``, which sets ``scan_mode``
to 1 with ``scan_en`` at 0. In that mode the clk_ts domain is clocked from
clk_core and ``rst_n`` resets it directly. We hold clk_ts high, set
``scan_mode``, pulse ``rst_n`` for 8 cycles, wait 200 to 600 clk_core
cycles and clear ``scan_mode``. Both changes of ``scan_mode`` come while
clk_ts and clk_core are high, so neither makes an edge of the domain's
clock. TIME_LO and TIME_HI, read with clk_ts still held, must give exactly
the number of clk_core rising edges since ``rst_n`` was released. After
clk_ts has run for 60 to 120 cycles and is held again, a second read must
give that count plus the clk_ts edges since then.

The timestamp cannot be checked while ``scan_mode`` is 1, because the
counter then moves at every clk_core edge and two synchronized samples
never agree. The bench makes no AHB transfer in that mode, since it drives
the bus at the clk_fab rate of mode func. The check that the stream
outputs change only at clk_core edges is off while ``scan_mode`` is 1,
because ``rst_n`` then clears them where it falls. The test name is left
out of the bench's seed, so the run keeps the stimulus of ``ahb,
kchange``.

The test catches mutant 15 of ``salida_agg64``. The inverted input counts
as many edges as the true one, but when ``scan_mode`` returns to 0 with
both clocks high, the mux output rises to clk_ts and the count ends one
too high. With the inversion put into a copy of the RTL by hand, both
reads failed (389 against 388, then 398 against 397) and the other eleven
runs passed.

Seen to fail
------------

Each new check was seen to fail once on a bad input: the other level's
design, a derivative built with 64 blocks a lane, a wrong case file, or a
wrong expectation in a copy of the bench.

==================================================  ====================================================  ==========================================
Check                                               Bad input                                             Runs in which it failed
==================================================  ====================================================  ==========================================
neither or both level defines                       bench built without a define, and with both           none built, in both simulators
ID and WEIGHT3 at 64 channels                       ``salida_agg64`` holding salida_agg at 56 channels    ``ahb, kchange``
FREE_BLOCKS and MIN_FREE at 96                      the same                                              ten of twelve
group 7 served and DROP_WORDS 0                     the same                                              both ``random``, ``enable_wait``, others
ID and WEIGHT3 at 56 channels                       ``salida_agg`` with 64 channels and six pairs         ``ahb, kchange``
header channel below 56                             the same                                              both ``random``, ``enable_wait``
``uneven`` drops nothing                            ``salida_agg64`` with four pairs (64 blocks a lane)   ``uneven``
``refill`` must drop                                a stall of 900 cycles at 64 channels                  ``refill``
``worst`` file for the level                        56-channel file, and a file of 64 blocks a lane       ``worst``
``worst`` blocks in use within the model's peak     a peak of 65 in the even lane                         ``worst``
drain order with the weights of channels 56 to 63   bench model that takes those weights as 0             both ``random``
==================================================  ====================================================  ==========================================

Against the other level's design every one of the twelve runs failed.
The table names only checks among the first 20 errors that a run prints.

With 64 blocks a lane ``uneven`` dropped 57 samples at 64 channels, the
figure that the cycle model gives for that run.

Running
-------

The bench needs the kit's cell models with ``-DFUNCTIONAL -DUNIT_DELAY=``
and the SRAM model. The SRAM model prints every access unless its
``VERBOSE`` parameter is 0, so we build from a copy with that change::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= -DSALIDA_AGG --top-module salida_agg_tb \
      CELL_MODELS SRAM_MODEL RTL_FILES \
      tb/salida_codec_pkg.sv tb/salida_agg_tb.sv
    obj_dir/salida_agg_tb +test=workload +period_ns=13.333

For ``salida_agg64`` the define is ``-DSALIDA_AGG64`` and ``rtl/salida_agg64.sv``
joins the RTL files. The run ``worst`` reads ``tests/cases/pool_worst.json``
(``pool_worst64.json`` at 64 channels) and must start in the repository's
root. The same files also run in the four-state simulator
(see ``tools/``).

Results
-------

All runs were measured by the sign-off bench check in Verilator on the
release 1.1 RTL, with the RTL's assertions on, in run 019; the release
runs of releases 1.1 and 1.2 (runs 020 and 023) pass the same runs. Time is the simulator's
processor time, 4.8 s for the twelve runs. Blocks are those the bench
checked, flushed ones included.

=====================================  =======  ======  ======  ==============================================
Run                                    Cycles   Blocks  Time    Result
=====================================  =======  ======  ======  ==============================================
workload                               10,590   504     0.51 s  pass, 14 loads met falling counts, 3 returns
stall                                  16,883   348     0.46 s  pass
uneven                                 4,950    208     0.20 s  pass, no drop
weights                                27,266   1,152   1.10 s  pass, no drop in any of the six cases
worst                                  5,191    224     0.22 s  pass, no drop, at most 58 and 59 blocks in use
enable_wait, enable_flush              17,982   560     0.62 s  pass, ENABLE pending 1,764 and 1,900 cycles
resets, axi_reset, random start 2      8,085    99      0.23 s  pass
ahb, kchange                           6,837    156     0.25 s  pass
flush                                  12,300   192     0.33 s  pass, idle flush 64 cycles
random                                 11,824   189     0.31 s  pass, 104 words of group 7 counted
random, seed 2, random start 3         13,196   204     0.27 s  pass, 99 words of group 7 counted
refill                                 10,990   392     0.32 s  pass, 237 samples dropped in each round
=====================================  =======  ======  ======  ==============================================

The workload gives 2.0000 samples per cycle and 4.2948 Gb/s. At 56
channels each channel gets a sample every seven clk_smp cycles rather than
every eight, but the ingest still carries 2 samples per clk_core cycle and
every block still holds 38 escapes, so the expected figures are 2.0 and
56 x 1,088 bits per 1,064 cycles, 4.2948 Gb/s at 13.333 ns (4.2947 Gb/s at
exactly 150 Msample/s). Coverage over all runs is 99.36% of lines (625 of
629) and 97.14% of branches (238 of 245), from the sign-off coverage check (runs 019, 020 and 023 give the same
figures). What is left is the
saturation of DROP_SAMPLES and DROP_WORDS and the reset muxes of mode
shift. Every line of ``agg_min_free`` is covered.

In ``worst`` the fewest free blocks read were 6 in the even lane and 5 in
the odd lane, 1,261 cycles after word 0, against the model's peak of 59
in use in each lane at cycle 1,250. MIN_FREE read 6 and 5 at the end, the
lowest counts of the bench's pool model. In ``enable_wait`` RUNNING was read 1
and 3 cycles after the header of the last block queued before the write
(TREADY always high, and low for 2 us), and no such block left after it. In ``refill`` 11 of the 24 DROP_SAMPLES clears
fell among drops.

Over the twelve runs 647 FREE_BLOCKS and MIN_FREE reads equal the pool
model's single count, none needed its bounds, and 35 fell while it was
in doubt (20 in ``resets`` and ``axi_reset``, 9 in ``enable_wait`` and
``enable_flush``, 3 each in ``kchange`` and ``refill``). In ``resets``
MIN_FREE kept its low across ``ts_rst_n`` alone, 56 and 56 in the first
such round and 48 and 48 in the second, as the model gave.

Every run also passes from random start states with the assertions on
(``+verilator+rand+reset+2`` with ``+verilator+seed+2`` and ``+3``). With
the assertions left on from time 0, ``u_drain.beats_apart`` fires at the
first clk_core edge from both seeds.

All twelve runs pass in the four-state simulator from an unknown start,
and the two random-start runs also pass there from random two-state
starts of the design with seeds 2 and 3. Without the gating, the random
start fails there too, on an immediate assertion of ``agg_lane``.

The model's cross-check of the ``+dump`` logs (``make model-check``)
agrees with the bench on every block of all twelve runs, 4,069 blocks in
all, and on the 474 dropped samples of ``refill``. It first reported the
group 7 words of ``random`` and ``enable_wait`` as samples never sent on
channels 56 to 63, because the model still took group 7 as a group of
channels; the model now drops such words as the block does.

Each new check was seen to fail once with a deliberately wrong
expectation in a copy of the bench:

===============================================  ==================================================  ================
Check                                            Wrong expectation                                   Run
===============================================  ==================================================  ================
ID                                               0x00400100                                          ``ahb``
WEIGHT3 bits 31:16 read 0                        the written value                                   ``ahb``
DROP_WORDS after group 7 among the traffic       one more word                                       ``random``
DROP_WORDS at the end of a test                  one less room for optional words                    ``random``
group 7 words carry no channel                   taken as group 0                                    ``random``
no drop                                          one sample more sent on channel 3                   ``uneven``, ``weights``, ``worst``, ``enable_wait``
even lane first after reset                      odd lane first                                      ``random``
drain order with lane alternation                lane kept while both hold blocks                    ``random``
two blocks in a row from one lane                other lane always counted as holding a block        ``stall``
header channel below 56                          below 48                                            ``workload``
ENABLE_PENDING while not running                 ENABLE_PENDING 0                                    ``enable_wait``
RUNNING without ENABLE_PENDING or FLUSH_BUSY      ENABLE_PENDING 1                                    ``enable_wait``
STATUS after ENABLE = 0 and FLUSH                ENABLE_PENDING 1                                    ``enable_flush``
words ignored while pending                      taken as certain                                    ``enable_wait``
words taken once running                         ignored for 40 cycles more                          ``enable_wait``
queued blocks left after RUNNING                 RUNNING seen 300 cycles earlier                     ``enable_wait``
RUNNING soon after the last queued block         40 cycles before it                                 ``enable_wait``
ENABLE waits while blocks are queued             10,000 status reads                                 ``enable_wait``
blocks in use within the model's peak            two less in the even lane                           ``worst``
pattern file as written for 56 channels          64 channels                                         ``worst``
DROP_SAMPLES after the overflow                  one more                                            ``refill``
===============================================  ==================================================  ================

The ``worst`` run started outside the repository's root fails, since it
cannot read its pattern.

The MIN_FREE checks were seen to fail on faults put one at a time into a
copy of the release 1.1 RTL, both in the sign-off bench check and in the
four-state simulator, with the same runs failing in each. The one
difference is the last fault, for which the RTL's own assertion
``odd_rises_by_load`` also fails ``ahb, kchange`` in Verilator.

=============================================  ===============================================================
Fault in the RTL                               Runs that failed
=============================================  ===============================================================
a load writes 0 into both fields               all twelve
reset value 63 in the even field               ``resets, axi_reset``, ``ahb, kchange``
a load takes the counts of the cycle before    ``workload``
a load acts at its first edge alone            ``workload``
``ts_rst_n`` also resets MIN_FREE              ``resets, axi_reset``
a refused write of another size loads          ``ahb, kchange``
a read of MIN_FREE returns the present counts  all but ``enable_wait, enable_flush`` and ``refill``
the odd field follows the even lane's count    ``workload``, ``stall``, ``uneven``, ``worst``, both ``random``
=============================================  ===============================================================

Sign-off mutants
----------------

With these runs the sign-off mutant check on the release 1.1 RTL (run
019, and again in the release run of release 1.2, run 023) catches all
30 mutants of its general draw and all 20 in control logic.
One more control mutant was proved equivalent, and one of each draw was
set aside by rule (a reset mux of mode shift and an idle SRAM input). The
draw holds two mutants of ``agg_min_free``, each lane's comparison stuck
at 0 (13 and 95), and ``uneven`` catches both. It holds none of the
MIN_FREE logic of ``agg_regs``. The numbering moved with the new module:
the mutant that was 109 in release 1.0 is 110, the even lane's pool write
enable of bank pair 0 stuck at 1 (``even_valid_q && (even_pair_q ==
pair[0])`` in ``agg_pool``).

While the even lane is idle, that mutant rewrites the row it wrote last
with the data it wrote last. The row already holds that data, so no port
shows a difference, and in release 1.0 it survives: the kit's SRAM model
only prints a warning when a write and a read meet on one row.

Release 1.1 checks that rule twice. The assertion ``same_row`` in
``agg_sram`` fails on a write and a read of one row at one edge, in every
bench run on the RTL. The mutant check reads the RTL with its assertions
removed, so that assertion cannot catch a mutant. The release 1.1
configuration therefore simulates the macro with a model of its own
(``tb/sram_model.sv`` in the patch), which follows the kit's model's
timing and stops with an error on the same condition. It arms the check
at the first edge at which neither port is selected, since gate
simulation starts from all ones, where every enable is on before reset
has acted. With it, mutant 110 fails ten of the twelve runs when put into
the RTL by hand, and the mutant check counts it caught by ``uneven``. The
configuration of release 1.0 keeps the kit's model, and mutant 109 stays
a survivor there.

Not covered
-----------

* A word of group 7 with no valid bit. The specification does not say
  whether it counts in DROP_WORDS, and the bench never sends one.
* With the present RTL, two blocks in a row from one lane occur only while
  channel 37 runs alone in ``stall``, where the even lane holds nothing.
  The lane check was seen to fail on the 64-channel drain's single round
  robin in ``weights``.
* The assertions of a domain whose reset acts early wait for the domain
  whose reset acts last, at most 9 cycles at the start of a run.
* Pool use is read through FREE_BLOCKS every 5 to 6 cycles in ``worst``,
  so a peak of one cycle can be missed.
* A counter clear that keeps the count of its own cycle, which looks the
  same as one more cycle of counter latency.
* The drain order while blocks close during the choices. It is checked
  only where every block is queued before TREADY rises.
* The samples around the end of a flush in ``refill``. The decimators stop
  before ENABLE is cleared, so that every drop can be counted. The words
  sent while ENABLE changes are covered by ``enable_wait`` and
  ``enable_flush``.
* MIN_FREE against the pool model where the model is in doubt: in
  ``enable_wait``, ``enable_flush``, ``kchange`` and ``refill``, and in
  most rounds of ``resets`` and ``axi_reset``. There MIN_FREE is checked
  only after ``rst_n`` (0x00400040), before each reset (below 64) and at
  the end of the test.
* The return of a block after TREADY was low rests on the output FIFO
  holding only the beats in flight, a depth that the interface does not
  give. In the twelve runs no compared read needed the wider window.
* A load that acts at its first edge alone shows only where a block comes
  back at the second edge, three times in ``workload``.
* ``ts_rst_n`` rises at any point of a clk_core cycle, and the MIN_FREE
  read behind it starts at the next clk_fab edge that the bench reaches,
  so the first clk_fab cycle is taken as the bench sees it.
* Netlists, scan shift and the reset X-check, which have their own runs.
