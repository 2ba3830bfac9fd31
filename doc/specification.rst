Salida-AGG specification
========================

Salida-AGG is the stream aggregator of a continuous data recorder. It
takes one word of eight decimated samples per clk_smp cycle, Rice-codes every sample in two coder lanes, packs the codes into
per-channel blocks held in a pool of 512x32 SRAMs, and sends full
blocks with a header on a 64-bit AXI4-Stream at 75 MHz. An AHB-Lite slave
on clk_fab holds control and status. The kit is sky130hd.

One RTL is built at two levels, each implemented flat (`Levels and parameters`_).
``salida_agg`` serves 56 of the recorder's 64 channels with eight SRAMs
and is the block of release 1.3. ``salida_agg64`` serves all 64 channels
with twelve SRAMs (`Rate and pool budget`_).

The ports and registers are given in the interface specification,
chip-level notes in the integration notes and the review findings in the
design review table.

Levels and parameters
---------------------

``salida_agg`` has two parameters, ``CHANNELS`` and ``BANK_PAIRS``, and
every unit derives its widths from them.

=========================  ====================  ====================
Figure                     ``salida_agg``        ``salida_agg64``
=========================  ====================  ====================
top module                 ``salida_agg``        ``salida_agg64``
CHANNELS                   56                    64
groups served              0 to 6                0 to 7
channels a lane            28                    32
BANK_PAIRS                 4                     6
bank pairs a lane          2                     3
SRAM macros                8                     12
blocks a lane              64                    96
pool blocks                128                   192
lane block number          6 bits (0 to 63)      7 bits (0 to 95)
pool block number          7 bits (0 to 127)     8 bits (0 to 191)
=========================  ====================  ====================

The pool bound of `Rate and pool budget`_ holds up to 56 channels with
four bank pairs and at 64 channels with six, so the derivative has
twelve macros.

``salida_agg`` takes the defaults, 56 channels and four bank pairs, and
is the block of release 1.3 with the AHB read data repair alone. ``make
equiv-1.3`` proves its netlist equal to the RTL of release 1.3, taken
from commit 033c7df, with the repair applied.

``salida_agg64`` is a top of its own with the ports of ``salida_agg``
(``ing_group`` stays 3 bits). It holds only ``salida_agg`` with
``CHANNELS = 64`` and ``BANK_PAIRS = 6`` as instance ``u_agg``, so every
instance name in its flat netlist starts with ``u_agg.`` (for example
``u_agg.u_pool.g_pair[5].u_high.u_macro``). Scripts and constraints find
their objects by query, with or without that prefix.

The registers whose values differ between the levels are FREE_BLOCKS,
MIN_FREE, ID, WEIGHT3 and DROP_WORDS, and their values at each level are
given in the interface specification, section Levels. The header's
``chan`` field reaches 63 at ``salida_agg64``. Every other register,
the rest of the header and every order rule are the same at both levels.

Units
-----

=====================  ==============================  ===========================================================
Module                 Clock                           Job
=====================  ==============================  ===========================================================
``agg_clocks``         clk_core, clk_ts                divide counter, three clock gates, clk_ts scan mux, resets
``agg_ingest``         clk_smp into clk_core           port registers, copy into clk_core, sample slots
``agg_lane`` (x2)      clk_core                        four-stage coder loop, packing, block open and close
``agg_chan_state``     clk_core                        one channel record per lane channel, one clock gate each
``agg_flush``          clk_core                        flush sequencer and effective enable
``agg_blocks``         clk_core                        free lists, descriptors, per-channel queues
``agg_min_free``       clk_core                        lowest free-block count per lane (release 1.1)
``agg_pool``           clk_core                        two ``agg_sram`` per bank pair, read registers
``agg_drain``          clk_core                        weighted round robin, header, reads, output FIFO, AXI
``agg_timestamp``      clk_ts into clk_core            64-bit counter, Gray crossing
``agg_regs``           clk_fab                         AHB-Lite slave, control and status registers
``agg_sram``           clk_core                        macro wrapper
``agg_clock_gate``                                     clock gate wrapper
``agg_clock_mux``                                      clock mux wrapper
``agg_sync``                                           two-stage synchronizer wrapper
=====================  ==============================  ===========================================================

Ingest
------

The decimator word (``ing_sample``, ``ing_group``, ``ing_valid``) is
registered at every clk_smp rising edge by port registers at the west
edge. At the next clk_core rising edge the word is copied into clk_core,
when the block is running (`Control`_). Sample ``i`` of a word of group
``g`` belongs to channel ``8g+i``. Even channels go to the even lane and
odd channels to the odd lane, and a lane numbers its channels
``c/2``, so lane channel ``4g+j`` takes sample ``2j`` (even lane) or
``2j+1`` (odd lane).

In the four clk_core cycles after the copy, slot ``j = 0..3`` offers
sample ``2j`` to the even lane and sample ``2j+1`` to the odd lane. A
sample whose ``ing_valid`` bit is 0 leaves an idle slot. A channel's next
sample therefore reaches its lane four clk_core cycles after the last one
at the earliest.

A word whose group is ``CHANNELS/8`` or more is dropped and counted in
``DROP_WORDS``. At 56 channels that is group 7, the one value of the
3-bit group beyond the last group. The check exists only where the group
count is not a power of two, which from 48 to 64 channels is wherever
``CHANNELS/8`` is below 8. At 64 channels every value of ``ing_group`` is
a group, group 7 carries channels 56 to 63, and ``DROP_WORDS`` reads 0.

Coder lane
----------

Code
~~~~

For each sample ``x`` (signed 16 bits) of a channel the lane forms

* the difference ``d = x - p``, where ``p`` is the channel's previous
  sample in the same block, or 0 for the first sample of a block;
* the zigzag value ``u = 2d`` for ``d >= 0`` and ``u = -2d - 1`` for
  ``d < 0`` (17 bits, at most 131,070);
* the parameter ``k``: K_INIT when the block's K_MODE is 1 (fixed), else
  ``clamp(bitlen(S) - 5, 0, 15)``, where ``S`` is the running magnitude
  sum and ``bitlen(0) = 0``;
* the code: with ``q = u >> k``, if ``q >= 8`` the code is eight ones
  followed by the 17 bits of ``u`` (25 bits, the escape); otherwise ``q``
  ones, a zero and the ``k`` low bits of ``u`` (at most 23 bits);
* the new sum ``S' = S - (S >> 4) + u`` (21 bits, no overflow since
  ``S`` stays below ``16 x 131,071``).

At a block's open, ``S`` is set to ``16 << K_INIT``, so the first code of
a block uses ``k = K_INIT`` in either mode. Bits of a code and of ``u``
are sent most significant first.

Pipeline
~~~~~~~~

Each lane is a four-stage loop with no bypass.

====  ==================================================================
L0    read the channel record through a 28-to-1 or 32-to-1 multiplexer
L1    difference, zigzag value, k in force
L2    code and length, free block taken when the record is not open
L3    merge into the open word, one pool write, sum update, record write
====  ==================================================================

The record is written at the end of L3, which is the clock edge at which
the same channel's next sample may enter L0. Each field is read through
its own record multiplexer in the stage that first needs it: prev, sum,
kmode, kinit and open in L0, word, fill and gap in L1, block and acc in
L3. This is safe because a record changes only at the end of its own
channel's L3, and it keeps wide fields out of the pipeline registers.

The lane's pool write and close are registered at the end of L3, and the
pool registers the write once more beside the macros, so a block's last
write reaches the macro one cycle after its close. The drain's first read
of a block comes at least two cycles after the close.

Channel record
~~~~~~~~~~~~~~

=========  ======  ==========================================================
Field      Bits    Meaning
=========  ======  ==========================================================
prev       16      previous sample of the open block
sum        21      running magnitude sum
kmode      1       K_MODE copied at the block's open
kinit      4       K_INIT copied at the block's open
block      6 or 7  the open block, the lane's own number (`Pool`_)
word       4       index of the open word, 1 to 15
acc        64      open word, filled from bit 63 down
fill       6       bits used in the open word
open       1       a block is open
gap        1       while open: this block's gap flag; while closed: a sample was dropped
=========  ======  ==========================================================

Only ``open`` and ``gap`` are reset. The other fields are loaded when a
block opens.

Block format
------------

The pool holds 128 blocks (192 at ``salida_agg64``) of sixteen 64-bit
words. Word 0 is the timestamp. Words 1 to 15 hold the codes of the
block's samples in order, from bit 63 of word 1 on, without gaps. A code never straddles two blocks.

* **Open.** A sample of a channel with no open block opens one: the lane
  takes a free block of its own, writes the timestamp to word 0, sets
  ``p = 0`` and ``S = 16 << K_INIT``, copies K_MODE and K_INIT from the
  control register, and codes the sample into word 1. If the lane has no
  free block the sample is dropped, ``DROP_SAMPLES`` counts it and the
  channel's next block carries the gap flag.
* **Word complete.** When a code fills the open word, that word is
  written and the rest of the code starts the next word.
* **Close.** When a code ends in word 15 with fewer than 25 bits left,
  the rest of word 15 is set to ones, the word is written and the block
  joins its channel's queue. The channel's next sample opens a new block.
* Word 14 can complete only with at least 40 bits left in word 15, so no
  code both completes a word and closes the block. Each sample causes at
  most one pool write: a complete word, the padded word 15, or a new
  block's timestamp.

A run of 25 ones at a code boundary never occurs in data, since no
difference of two 16-bit samples gives ``u = 2^17 - 1``. A decoder
therefore stops at 25 ones, or when fewer than 25 bits are left in word
15.

Flush
~~~~~

A flush closes every open block with the flush flag. The open word is
padded with ones and written. If fewer than 25 bits were left in it, the
next word is also written as all ones. Words beyond that keep stale data,
which the decoder never reads.

A block closes at the flush operation that writes its last word. When the
first round leaves fewer than 25 bits in a word below word 15, the record
stays open at the next word with nothing in it, and the second round pads
that word to all ones, writes it and closes the block. A second round
that wrote through a record already closed would write a queued or
sending block.

Control
-------

``CTRL.ENABLE`` starts and stops the block. The core domain runs
(``STATUS.RUNNING``) from the moment ENABLE is 1, no flush is in
progress, the ingest and both lane pipelines are empty and no block is
queued in either lane, until ENABLE is written as 0. A
word is copied into clk_core only while running, and a word that was
copied is always coded to the end.

A write of 1 to ENABLE while the block is stopped therefore takes effect
only when every queue is empty. A write with ENABLE 1 while the block
runs keeps it running. ``STATUS.ENABLE_PENDING`` is 1 while ENABLE is 1
and the block is not yet running. Words that arrive meanwhile are
ignored and not counted. Starting from an empty pool keeps the worst
case at the lockstep bound of `Rate and pool budget`_. Without the rule,
at 56 channels a flush right after a lockstep close and reopen leaves 56
blocks queued in each lane, and the 28 channels of a lane that reopen at
once find 8 free blocks.

A write of 1 to ``FLUSH`` is accepted only while ``CTRL.ENABLE`` is 0 and
no flush is in progress, and is otherwise ignored. The flush sequencer
then

1. waits until the ingest has no slot left to offer and both lane
   pipelines are empty,
2. sends one flush operation for each channel of each lane through the
   lane pipelines, one a cycle in each lane with both lanes together, so
   that a round takes 28 cycles (32 at 64 channels),
3. sends a second round of the same operations, which write the all-ones
   word where the first round left fewer than 25 bits,
4. waits for the pipelines to empty, and ends.

``STATUS.FLUSH_BUSY`` is 1 from the accepted write to the end. ENABLE
written as 1 during a flush takes effect when the flush has ended and
the drain has sent every queued block. A flush operation on a record
that is not open does nothing.

K_MODE and K_INIT are copied into a channel's record when its block
opens, so a write while running only affects blocks opened later.

Block manager
-------------

Each lane owns half the pool, 64 blocks at ``salida_agg`` and 96 at
``salida_agg64``, numbered as in `Pool`_. A lane's free blocks are kept
in a list. Which free block a lane takes is not visible at the ports and
is left free.

A closed block's descriptor (gap, flush, K_MODE and K_INIT at open) and
its place in its channel's queue are held in flip-flops. Queues are
linked lists through a next-block table with one entry for each pool
block, with a head, a tail and an empty flag per channel, so each
channel's blocks leave in the order in which they closed. Both lanes can close a block in the same
cycle, always for channels of different parity, and the drain can take a
channel's head in that cycle too. A close and a take on the same channel
in one cycle are both performed: when the queue held one block, the
closing block becomes both head and tail. A block closed into an empty
queue can be taken in the next cycle.

A block goes back to its lane's free list in the cycle after the read of
its word 15 has been issued, so the macro has sampled that read address
before any new owner can write the block.

Block states:

========  =========================  ==========================
State     Held by                    Left by
========  =========================  ==========================
free      the lane's free list       open (lane, stage L2)
open      the channel record         close or flush (lane, L3)
queued    the channel's queue        take (drain)
sending   the drain                  read of word 15 issued
========  =========================  ==========================

Low-water mark (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the MIN_FREE register, which gives firmware the lowest
number of free blocks that each lane has had since reset or the last
write to the register. ``agg_min_free`` keeps both fields on clk_core and is reset with
the clk_core domain. A write reaches it as a one-cycle clk_fab pulse from
``agg_regs``, in the same way as the clears of the RC counters, and loads
each field with its lane's present count. The fields and the outcome of a
write against a lower count in the same cycle are given in the interface
specification, section Registers.

The cycle model's worst case at 56 channels leaves 5 of a lane's 64
blocks free, and at 64 channels 29 of 96 (`Rate and pool budget`_). A
lower reading shows traffic beyond the cases that the model covers. A reading of 0 means that the
lane ran out of blocks, and DROP_SAMPLES then tells whether a sample was
lost.

Pool
----

Bank pair ``p`` is macros ``2p`` (bits 31:0) and ``2p+1`` (bits 63:32) of
sky130_sram_2kbyte_1rw1r_32x512_8, and holds 32 blocks. The even lane
owns pairs 0 to ``BANK_PAIRS/2 - 1`` and the odd lane the rest. A lane
numbers its own blocks from 0, and its block of own number ``m`` is pool
block ::

   n = lane x 32 x (pairs a lane) + m

with lane 0 for the even lane and 1 for the odd. Block ``n`` lives in
bank pair ``n / 32`` at rows ``{n[4:0], word[3:0]}``.

=================  ==============================  ==============================
Level              Even lane                       Odd lane
=================  ==============================  ==============================
``salida_agg``     blocks 0 to 63, pairs 0 and 1   blocks 64 to 127, pairs 2 and 3
``salida_agg64``   blocks 0 to 95, pairs 0 to 2    blocks 96 to 191, pairs 3 to 5
=================  ==============================  ==============================

At four pairs the pool number is ``{lane, m}`` and the pair ``n[6:5]``,
the numbering of release 1.3, so every register keeps its width and
encoding. The equivalence proof against release 1.3 matches registers
and needs this, which is why the numbering keeps the same form at six
pairs rather than one of its own. At six pairs the pair is ``n[7:5]``, and the 7-bit own numbers 96 to 127
have no block. The free list never issues one, which an assertion in
``agg_blocks`` (``shown_in_lane``) checks in simulation.

Port 0 is used only for writes, from the lane that owns the pair. Port 1
is used only for reads, by the drain. Since a block is written only while
open and read only while sending, a read and a write never meet on one
row. From release 1.1 an assertion in
``agg_sram`` (``same_row``) checks this in simulation.

A read address is sampled at a rising edge. The macro gives the data
after the falling edge, a register beside the macro takes it at the next
rising edge, and the drain's output FIFO takes it one cycle later.

Drain
-----

Arbitration
~~~~~~~~~~~

The drain chooses a lane first and then a channel within it. When it
is ready for a block and both lanes have a block queued, it takes from
the lane other than that of the previous block. When only one lane has
a block queued, it takes from that lane. After reset the even lane goes
first when both hold a block.

Within a lane the drain takes blocks by weighted round robin over the
lane's channels (28 or 32), in lane channel order (channel ``2i`` or ``2i+1`` is
lane channel ``i``). Each lane keeps its own current channel and the
number of blocks taken from it in the current visit, and they change
only when a block is taken from that lane. The lane takes the current
channel's head again if that queue is not empty and fewer than
``WEIGHT[c] + 1`` blocks were taken in this visit. Otherwise it moves to
the first channel after the current one, in lane channel order and
wrapping, whose queue is not empty, and the count starts again. The
search wraps round to the current channel itself, so a channel whose
visit is used up starts a new visit when no other queue of the lane
holds a block. After reset each lane's search starts at its lane
channel 0.

Alternation gives each lane at least one block in two whenever it has
one queued, whatever the weights. With a single round robin over all
channels, WEIGHT 1 on the odd channels and 0 on the even ones would give
the even lane one block in three after a lockstep close, about one per
51 cycles, while group 0 alone refills it at one per 38.

The drain is ready for a block in the cycle after it issued the previous
block's last read, so blocks leave back to back while any block is
queued. It never waits while a block is queued and the output FIFO has
room.

Beats
~~~~~

Each block is sent as 17 beats: the header, then words 0 to 15.
``axis_tlast`` is 1 on the last beat.

=======  ======  ==========================================================
Bits     Field   Value
=======  ======  ==========================================================
63:56    marker  0xA5
55:54            0
53:48    chan    channel number
47:32    seq     per-channel block sequence number, from 0 after reset
31:26            0
25       flush   the block was closed by a flush
24       gap     a sample of this channel was dropped before this block
23:21            0
20       kmode   K_MODE at open
19:16    kinit   K_INIT at open
15:0             0
=======  ======  ==========================================================

The output FIFO has room for every beat in flight, so reads are issued
only while it has space for them. ``axis_tvalid``, ``axis_tdata`` and
``axis_tlast`` come from the FIFO's output register, and
``axis_tready`` feeds only that register's load logic.

Timestamp
---------

A 64-bit counter on clk_ts counts from 0 after ``ts_rst_n``. Its Gray
code is registered on clk_ts and crosses to clk_core through a two-stage
synchronizer. The core side converts it to binary and takes the new value
only when two consecutive synchronized samples agree, so a reset of
clk_ts, which makes the Gray value jump to zero, cannot give a mixed
value. Word 0 of a block is the core value in the cycle in which the
opening sample is in stage L2.

clk_ts may start late or stop. The timestamp then holds its count, which
is 0 after ``ts_rst_n``, and coding and sending go on without clk_ts.

Size
----

The plan estimated 34,400 cells before the clock tree and 38,000 placed,
at 64 channels. The first syntheses counted more, mostly in the block
manager, whose queue and descriptor tables are written through wide
multiplexers, and the planned size was corrected to the counts rather
than the design changed. At 56 channels the channel records and the
drain's per-channel tables shrink by an eighth. The pool, the block
manager's 128-entry tables and the eight macros do not change. Sizes are
stated at the stage where they were counted, since the tree, hold repair
and antenna diodes are added after placement.

=========================================  ==========  ===========  ==================================
Stage                                      Flip-flops  Cells        Source
=========================================  ==========  ===========  ==================================
64 channels, flat synthesis                14,698      33,708       sign-off run 009
64 channels, placed before the tree        14,698      42,174       flow run 000
64 channels, placed and routed             14,698      50,209       sign-off run 009
56 channels, flat synthesis                13,454      32,786       flow run 013
56 channels, placed before the tree        13,454      41,243       flow run 013
56 channels, placed and routed             13,454      47,091       flow run 013
Release 1.2, flat synthesis                13,469      32,462       release run 023
Release 1.2, placed before the tree        13,469      41,419       release run 023
Release 1.2, placed and routed             13,469      49,706       release run 023
Release 1.3 candidate, placed and routed   13,469      50,064       sign-off run 028
Release 1.3, placed and routed             13,469      49,591       release run 031
``salida_agg64``, flat synthesis           16,155      36,713       synthesis of commit 2565892
``salida_agg64``, placed and routed        16,155      59,319       sign-off run 032
``salida_agg64`` 2c6484e, flat synthesis   16,155      37,037       flow run 036
``salida_agg64`` 2c6484e, placed, routed   16,155      61,730       flow run 036
``salida_agg`` 435989b, flat synthesis     13,469      30,891       flow run 039
``salida_agg`` 435989b, placed and routed  13,469      47,400       sign-off run 039
``salida_agg64`` 435989b, flat synthesis   16,155      36,815       flow run 039
``salida_agg64`` 435989b, placed, routed   16,155      61,117       sign-off run 039
=========================================  ==========  ===========  ==================================

Placed and routed counts leave out taps, fill and decap cells, and count
the macros. The clock gates of the records are counted among the cells.
Between synthesis and placement the 56-channel design gains 8,457 cells
of port buffers and slew and timing repair, against 8,466 at 64 channels,
so the placed count falls by less than the synthesized one. We did not
look further into where those buffers sit.

The 56-channel rows are release 1.0. Release 1.2 adds 15 flip-flops
(the MIN_FREE register of release 1.1 and its write pulse), and its
routed count includes the 672 record gate copies of the scripted clock
tree (`Clock tree`_).

The derivative's synthesis gives 36,713 cells with 16,155 flip-flops,
within 4% of the plan's estimate of about 38,000. It has 3,005 cells
more than the 64-channel RTL of the first pass at 128 blocks, where the
plan allowed about 4,000 for the larger block manager. Placed and
routed it has 59,319 cells (sign-off run 032), 22,600 more than
synthesis against 17,100 for ``salida_agg``. We have not yet looked into
where the further buffers sit. Synthesis builds both levels for a setup
margin on clk_core and a tighter delay to the timestamp and status
registers (the derivative since run 036, ``salida_agg`` since run 039).
With the read data repair that gives 30,891 cells at ``salida_agg`` and
36,815 at the derivative.

Clocks and resets
-----------------

========  ===============  =========  =================================================
Clock     Source           Period     Notes
========  ===============  =========  =================================================
clk_core  pin, south       13.333 ns  root of the synchronous clocks
clk_fab   divide by 2      26.667 ns  clock gate output, rises on every second clk_core edge
clk_smp   divide by 4      53.333 ns  clock gate output, rises with every second clk_fab edge
clk_ts    pin, south       100 ns     asynchronous to the rest
========  ===============  =========  =================================================

A two-bit divide counter runs on clk_core. It has no reset and is loaded
by ``div_sync``, which the chip drives high in the cycle before clk_fab
and clk_smp rise together: ``phase`` becomes 0 at that edge and counts
0, 1, 2, 3. The clk_smp gate is enabled in phase 3 and the clk_fab gate in
phases 1 and 3. The divided clocks keep running and keep their phase
through ``rst_n``.

Clock tree
~~~~~~~~~~

This section and its figures describe the tree of ``salida_agg``.
clk_core reaches its tree without a gate. From release 1.2 the tree is
built by ``flow/clock_tree.tcl`` in the flow's tree stage, level by level,
from points that the script derives from the floorplan and never from the
placement. Every sink sits six cells below the pin, in every region, so a
change of the placement moves sinks between leaves but never adds a
level. Releases 1.0 and 1.1 used the tree builder under a skew bound,
whose depth followed the placement. On the pins of release 1.2 it reached
3.691 ns at the slow corner, over the 3.5 ns limit.

We hold the routed tree to tighter targets than the limits, so that a
later ECO finds room:

* clk_core insertion at most 3.3 ns at the slow corner, which keeps
  0.2 ns of the 3.5 ns limit,
* clock-pin slew at most 140 ps at the typical corner, which keeps 10 ps
  of the 150 ps limit (ECO 1 raised it by 10 ps),
* clk_fab and clk_smp within their 4.0 ns limit.

The tree is judged first on the placement estimate of the tree stage.
Routing starts only when the latest clk_core sink is at 3.0 ns or less
there.

Regions and drivers
^^^^^^^^^^^^^^^^^^^

The script sorts the clk_core sinks by where they stand and by the clock
cell above them, and gives each region its own drivers. A driver takes
about five to eleven taps: the drain's 64 taps have twelve drivers, the
records' 136 have twelve, and each part of the west region has one driver
for every six of its taps. The points are listed in the floorplan notes,
section Clock points.

==============  ======  ================================================  ==========================================
Region          Sinks   Where                                             Drivers
==============  ======  ================================================  ==========================================
drain           4,555   east of the field: drain, block manager, read      12, at the drain point east of the field
                        registers
field_south     7       macro field, nearest the south read channel       2, in the column gap (west and east taps)
field_middle    4       macro field, nearest the write channel            2, as field_south
field_north     18      macro field, nearest the north read channel       2, as field_south
west            1,483   west of the field, in four parts                  7, one for every six taps at the centre
                                                                          of each part
records         6,944   the 56 channel records, behind the record gates   12, at the west hop point
registers       203     clk_fab, behind the clk_fab gate                  1, at the west hop point
ingest          141     clk_smp, behind the clk_smp gate                  1, at the west hop point
ts              130     clk_ts, behind the scan clock mux (shift)         1, at the west hop point
==============  ======  ================================================  ==========================================

The 13,485 sinks are every register and macro clock pin. The clk_ts
registers count here because in shift they take clk_core through input
A1 of the scan clock mux.

The drivers are fed by a trunk of clkbuf_16 hops, each of which drives
one segment of at most about 0.9 mm to the point where the next hops or
the drivers stand, never a star. The root stands at the pin, and the
junction on the south read channel 185 um east of it, where the branches
to the drain, the macro field and the west region part. The root and hop
nets take a non-default rule of twice the width and spacing on met3 and
met4.

Two hops run side by side from the east point to the drain point, each
for six of the drain drivers. One hop for all of them came to 0.44 ns of
slew at the drivers on the placement estimate.

Two hops run side by side from the junction to the west hop point. The
record hop drives the twelve record drivers alone, and the west hop the
four part hops and the register, ingest and ts drivers. With all 19
inputs on one hop, the routed layout of the earlier structure had
0.505 ns of slew at them at the slow corner, over the 0.5 ns transition
limit of the constraints.

========================================  ================  ===================================================
Segment                                   Manhattan length  Inputs at its end
========================================  ================  ===================================================
root to junction                          698 um            4 hops (east, field, west, record)
junction to east                          1,055 um          2 drain hops
east to drain, each drain hop             1,055 um          6 drain drivers
junction to field hop                     1,156 um          3 row hops
field hop to the rows                     288, 268, 823 um  2 row drivers (south, middle, north)
junction to west hop point, west hop      756 um            4 part hops and 3 drivers (register, ingest, ts)
junction to west hop point, record hop    756 um            12 record drivers
west hop point to the parts               881 um, 364 um    1 to 3 part drivers (parts 0 and 2, 1 and 3)
========================================  ================  ===================================================

The drain drivers are the farthest, with 2,808 um of trunk from the pin.
In release 1.3 the macro field stands 250 um further east, so the
hops to the drain and to the field are longer than the 0.9 mm of
release 1.2.

Levels
^^^^^^

Below each driver the script builds the taps and the leaves. A region's
sinks are shared out by count into leaves of about 24, cutting the box
along its longer side, and a leaf wider than 200 um of half perimeter is
cut again. The leaves are grouped into taps of at most 8 leaves within
600 um. Each tap and leaf is first sized by its estimated load. No tree
builder runs after the script, and the repair stage only sizes a tree
buffer up where the slew of its net is over its bound, which adds no
level. Timing repair can move a register that it sizes up far from its
leaf, at a row end that the cell reach cuts, so after each repair stage a
register of the drain or the west region that stands more than 150 um
from its leaf is moved to the nearest leaf of its region
(``CTS_SINK_REACH``). With 16 sinks a leaf, most leaves drove 8 to 12
registers, and the 506 drain leaves alone drew 7.56 mW (run 028).

=====================  ====================================================================
Region                 Cells from the clk_core pin to the sink
=====================  ====================================================================
drain                  root, east hop, one of 2 drain hops, one of 12 drain drivers, tap, leaf
field (each row)       root, field hop, row hop, one of 2 row drivers, tap, leaf
west                   root, west hop, part hop, one of 7 part drivers, tap, leaf
records                root, record hop, one of 12 record drivers, tap, record gate or copy, leaf
registers              root, west hop, register driver, clk_fab gate, tap, leaf
ingest                 root, west hop, ingest driver, clk_smp gate, tap, leaf
ts                     root, west hop, ts driver, scan clock mux, tap, leaf
=====================  ====================================================================

The clock report walks the final netlist from the clk_core pin through
buffers, clock gates and the scan clock mux to every register and macro
clock pin, counts the cells on the way and fails where a region's count
differs from this table (six in every region, ``scripts/clock_levels.tcl``)
or where a sink has no region driver above it. One extra level costs
0.32 to 0.40 ns at the slow corner, more than the 0.2 ns kept for ECOs.

The 124 registers of a channel record spread over its whole lane, so one
record gate at their centre would drive a net across the lane. Each of
the 56 record gates is therefore copied to 13 or more cells that share its enable inputs. Each copy stands at the centre of about 10
of the record's registers and drives one leaf for them. A share whose
registers lie more than 400 um apart (half perimeter) is cut again, which
gives 743 copies on the layout of release 1.3. Where the records
are placed as groups (``RECORD_GROUPS``, off), a record whose registers
stand within 180 um keeps one gate at their centre, driving four leaves.
The clock report measures the load on every record gate and copy and
fails over 0.075 pF.

The two divider gates and the scan clock mux stand at the centre of the
leaves of their own registers, with a bank of taps beside them, so that
each drives only a short net. clk_core reaches them through their own
drivers at the west hop point. In func the scan clock mux passes clk_ts,
which reaches it from the clk_ts pin through two repeaters. A gate costs
0.35 to 0.63 ns at the slow corner, so the balance below counts it, and
the clock report measures every synchronous crossing at both corners
rather than assume it.

Balance
^^^^^^^

Once the tree cells are legal and their wires estimated, the taps and
then the leaves are sized toward one leaf arrival of 2.9 ns on the
placement estimate (``CTS_LEAF_TARGET``). Each takes the slowest step of
clkbuf_16, clkbuf_8, clkbuf_4, clkbuf_2 and the clock delay buffers
clkdlybuf4s15, s18, s25 and s50 at which no leaf below it passes the
target and its output slew stays within 0.38 ns (taps), 0.20 ns (leaves)
or 0.16 ns (leaves of size 2). This balances the regions to each other,
so that every crossing and every register in shift stays within 0.6 ns.
After legalization a cell that the balance slowed and whose leaves now
end after the target steps back towards its built size, and the tree
stage stops on any slowed cell still after it (``check_balance``).

After routing, the flow's ECO stage reads the extracted wires and steps
every leaf whose register or macro clock pins are over 0.22 ns at the slow
corner one step up the same ladder, which keeps clock-pin slew within
140 ps at the typical corner, and every tap whose leaf or clock gate
inputs are over 0.40 ns, 0.1 ns inside the limit because sign-off's
extraction read two field leaves 0.03 ns above the flow's. It does so in
three rounds and in a last pass that repeats until the extraction shows
no slew miss that a larger driver could mend.

Each round then balances the tree again on the extracted arrivals at the
slow corner (``flow/routed_balance.tcl``). The placement estimate misses
the routed arrivals by branch, by up to 0.18 ns. The late end is the
latest sink below the leaves at clkbuf_16, which no size below the
drivers makes earlier: a leaf or tap after it takes the faster step that
brings it back. A tap whose earliest sink is more than 0.38 ns before the
late end (``CTS_ROUTED_SKEW_AIM``) takes a slower step, delay cells
included, as long as every sink below it stays 0.01 ns before the late
end and its slews stay within 90% of the ECO's bounds; leaves whose tap
cannot move follow on the same terms. The single-load drivers of the
clk_fab and clk_smp branches and of the scan clock mux's clk_core input
count as taps, since in shift their registers are clk_core sinks: the
clk_ts registers' shift arrival is taken as their func arrival moved by
the difference between the mux's two inputs, with 0.05 ns more kept
before the late end because the mux passes the slower clk_core edge
later than that. Each cell tries every step of its side of the ladder,
since the delay buffers are not in order of delay for every load. The
clock gates keep the size that the RTL gives them. The ECO ends with
``check_routed_balance``, which stops the stage if a clock cell that a
faster step would make earlier ends after the late end.

The repairs of each round hold the clock cells. Design repair there
works with a 10% slew margin. With 20% on the candidate of release 1.3 it
rebuffered nets inside the status counters' increment chains that were
within the limit, which took 1.9 ns from one of them. Each round
therefore repairs setup back to the worst slack it started from, up to
1.0 ns (``ECO_SETUP_KEEP``). That keeps only the worst endpoint, so in
``salida_agg64`` the nets of the paths within 1.0 ns of failing are
repaired to a 5% margin instead (``ECO_KEPT_SLEW_MARGIN``), about what
sign-off's extraction adds to the flow's slews (0.518 against 0.49 ns at
two field leaves). In a copy
whose worst slack another endpoint had taken below 0, the full margin's
buffers and their new routes took DROP_SAMPLES from +0.74 ns to -2.1 ns
over the three rounds (run 036). The hold repair that follows keeps
0.05 ns of margin. In the last pass, a slew miss whose driver has no larger size
gets its single buffer load moved beside it, or goes back to design
repair.

The region drivers keep the clkbuf_16 they are built with, because a
driver slowed against the first sizes of the taps and leaves below it
came out late once those were sized.

A second pass can balance the tree on routed arrivals instead
(``CTS_FIRST_PASS``). ``make first-pass`` routes and extracts the design
once, and the second tree adds to each leaf's estimate the difference
that routing made to it in the first pass, aiming at 3.10 ns
(``CTS_ROUTED_TARGET``). It predicted the routed leaf arrivals to
0.058 ns, but took clk_core skew only from 0.562 to 0.548 ns and a
crossing from 0.346 to 0.500 ns, so the flow builds in one pass (run 025).

After routing, every post-route stage repairs hold at the fast corner in
func and then in shift, in a scene of its own with the shift constraints,
and reports both (``flow/modes.tcl``).

The ts branch below the scan clock mux is balanced as well, for shift.
It carries clk_ts in func, and in shift the timer passes no clock through
the mux. Its taps and leaves are therefore sized on leaf arrivals timed
from the mux's A0 input in func and moved by the difference of the
arrivals at A1 and A0, since clk_core comes in at A1 in shift.

Budget
^^^^^^

Each driver is budgeted in whole hops with ``scripts/clock_budget.py``,
from the slow Liberty with chained slews. A path starts with a buf_4 port
driver and 40 um of pin wire. The root and the hops drive their segments
on twice-width wire, with the clkbuf_16 inputs at each segment's end.
Every driver is given the net of a drain driver as placed in run 021
(800 um to 11 taps), a tap is the plain budget's tap buffer (200 um to 8
loads) and a leaf its second leaf level (80 um to 24 flops). The records
and registers paths have a gate between the tap and the leaf, and the
ingest and ts paths are budgeted as the registers path. ::

   $ python3 scripts/clock_budget.py --liberty $LIB_SLOW \
       --path drain=705:4,900,951:4 --path field_north=705:4,901:3,808:2 \
       --path field_middle=705:4,901:3,263:2 --path field_south=705:4,901:3,283:2 \
       --path west_0=705:4,874:7,819 --path west_1=705:4,874:7,426 \
       --path records=705:4,874:12 --gated records \
       --path registers=705:4,874:7 --gated registers
     point (stage that drives it)                   arrival ns  slew ns
   drain: 2556 um of trunk, 3 whole hops (root and 2 hops)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     hop 2 input (hop 1, 900 um, 1 input)                1.280    0.323
     driver input (hop 2, 951 um, 4 inputs)              1.861    0.371
     tap input (driver, 800 um, 11 taps)                 2.493    0.402
     leaf input (tap, 200 um, 8 leaves)                  2.927    0.148
     latest sink (leaf, 80 um, 24 flops)                 3.273    0.175

   field_north: 2414 um of trunk, 3 whole hops (root and 2 hops)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     hop 2 input (hop 1, 901 um, 3 inputs)               1.297    0.345
     driver input (hop 2, 808 um, 2 inputs)              1.836    0.305
     tap input (driver, 800 um, 11 taps)                 2.441    0.402
     leaf input (tap, 200 um, 8 leaves)                  2.875    0.148
     latest sink (leaf, 80 um, 24 flops)                 3.220    0.175

   field_middle: 1869 um of trunk, 3 whole hops (root and 2 hops)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     hop 2 input (hop 1, 901 um, 3 inputs)               1.297    0.345
     driver input (hop 2, 263 um, 2 inputs)              1.703    0.143
     tap input (driver, 800 um, 11 taps)                 2.237    0.401
     leaf input (tap, 200 um, 8 leaves)                  2.670    0.148
     latest sink (leaf, 80 um, 24 flops)                 3.016    0.175

   field_south: 1889 um of trunk, 3 whole hops (root and 2 hops)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     hop 2 input (hop 1, 901 um, 3 inputs)               1.297    0.345
     driver input (hop 2, 283 um, 2 inputs)              1.708    0.149
     tap input (driver, 800 um, 11 taps)                 2.245    0.401
     leaf input (tap, 200 um, 8 leaves)                  2.678    0.148
     latest sink (leaf, 80 um, 24 flops)                 3.024    0.175

   west_0: 2398 um of trunk, 3 whole hops (root and 2 hops)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     hop 2 input (hop 1, 874 um, 7 inputs)               1.323    0.379
     driver input (hop 2, 819 um, 1 input)               1.871    0.298
     tap input (driver, 800 um, 11 taps)                 2.473    0.401
     leaf input (tap, 200 um, 8 leaves)                  2.907    0.148
     latest sink (leaf, 80 um, 24 flops)                 3.253    0.175

   west_1: 2005 um of trunk, 3 whole hops (root and 2 hops)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     hop 2 input (hop 1, 874 um, 7 inputs)               1.323    0.379
     driver input (hop 2, 426 um, 1 input)               1.775    0.181
     tap input (driver, 800 um, 11 taps)                 2.326    0.401
     leaf input (tap, 200 um, 8 leaves)                  2.760    0.148
     latest sink (leaf, 80 um, 24 flops)                 3.105    0.175

   records: 1579 um of trunk, 2 whole hops (root and 1 hop)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     driver input (hop 1, 874 um, 12 inputs)             1.364    0.433
     tap input (driver, 800 um, 11 taps)                 2.022    0.402
     gate input (tap, 200 um, 8 gates)                   2.456    0.148
     leaf input (gate, 20 um, 1 buffer)                  2.803    0.101
     latest sink (leaf, 80 um, 24 flops)                 3.127    0.175

   registers: 1579 um of trunk, 2 whole hops (root and 1 hop)
     root input (port driver, 40 um pin wire)            0.325    0.097
     hop 1 input (root, 705 um, 4 inputs)                0.748    0.295
     driver input (hop 1, 874 um, 7 inputs)              1.323    0.379
     tap input (driver, 800 um, 11 taps)                 1.959    0.402
     gate input (tap, 200 um, 8 gates)                   2.393    0.148
     leaf input (gate, 20 um, 1 buffer)                  2.739    0.101
     latest sink (leaf, 80 um, 24 flops)                 3.063    0.175

   path           trunk um  whole hops latest sink ns
   drain              2556           3          3.273
   field_north        2414           3          3.220
   field_middle       1869           3          3.016
   field_south        1889           3          3.024
   west_0             2398           3          3.253
   west_1             2005           3          3.105
   records            1579           2          3.127
   registers          1579           2          3.063

The drain drivers, the farthest, are reached at 1.86 ns with the root and
two hops, and the drain is also the latest path. The budget counts 0.53
to 0.58 ns for a hop of about 900 um, and 0.62 ns for the record hop,
which ends with 0.43 ns of slew at its 12 inputs. The west hop ends with
0.38 ns at its 7 inputs, where one hop to all 19 gave 0.51 ns in the
budget. The latest sinks lie between 3.0 and 3.3 ns after the port
driver's input.

The budget is pessimistic, mostly before the root. It gives the port
driver and pin wire 0.325 ns, while the clock report counts from the pin.
On the routed layout of run 021, the earlier structure with one hop to
the west hop point, the root input arrived 0.048 ns after the pin, and
hop for hop the routed trunk was within about 0.05 ns of the budget. The
routed latest sinks are what the balance leaves, so they do not follow
the budget region by region.

Figures
^^^^^^^

The clock report on the extracted layout of the release run (run 023)
gives these figures. The release is held to tighter targets than the
limits, as above.

================================================  ==============  ==============  ==========
Figure                                            Slow            Fast            Target
================================================  ==============  ==============  ==========
clk_core insertion                                3.072 ns        1.140 ns        3.3 ns
clk_fab and clk_smp insertion                     2.962, 2.843    1.056, 1.027    4.0 ns
clk_core skew, and in shift over every register   0.437 ns        0.179 ns        0.6 ns
worst crossing difference                         0.349 ns        0.147 ns        0.6 ns
level count of every region                       6               6               the table
================================================  ==============  ==============  ==========

Clock-pin slew at the typical corner is 137.2 ps against the 140 ps
target (sign-off, run 023). The tree holds 2,359 cells of 36,481 um2, of
which 730 are record and divider gates (16,441 um2), and takes 14.1 mW,
11.5% of the workload power.

The insertion delay still follows the distance from the clk_core pin.
The floorplan holds the reach, the Manhattan distance from the clk_core
pin to the farthest clock sink, to 4.1 mm, and keeps standard cells
within 3.1 mm of the pin (floorplan notes, section Clock reach).

In mode shift every gate is open and clk_core is the only clock, so the
divided registers and the clk_ts registers behind the scan clock mux
belong to the clk_core domain. The clock report measures skew in shift
over every register.

salida_agg64 floorplan and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline of ``salida_agg64`` is derived from its synthesized netlist by
the floorplan script, by the rules of ``salida_agg``: a 3:2 die, the PLL
keep-out a fifth of the width by a quarter of the height, and 45% of the
core less the keep-out filled by the placed cells (synthesized cells, scan,
a 15% repair share and taps) and the twelve macros. It is frozen at the
derivative's RTL freeze. The floorplan notes of ``salida_agg64`` give the
figures, the macro arrangement and the channel table.

* Each bank pair stands in one column, its low half in an R0 row and its
  high half in the MX row above, so the read data of both halves meets in
  one read channel and is registered there. Pairs 0 to 2 (the even lane)
  fill rows 0 and 1 and pairs 3 to 5 rows 2 and 3, one pair a column. Of
  the three arrangements that the channel budget counted, stacked pairs
  and pairs side by side in a row both need 700 crossings and a pair split
  over two columns 784.
* The R0 macros of the east column are mirrored (MY), which brings their
  far clock pin 346 um nearer the clk_core pin. The MX rows stay MX, since
  R180 would put clk0 400 um further away.
* The read and write channels are sized to 65% of their tracks and the top
  margin takes the rest of the core height, so that the field stays near
  the clk_core pin. The field stands 150 um east of the keep-out: at the
  plan's 300 um, the east rows within the 3.4 mm cell reach held 373,000 um2
  for 319,000 um2 of drain, block manager and repair.
* The drain, its output FIFO, the block manager and the minimum free count
  stand east of the field by the AXI pins, in rows that end 4.0 mm from the
  clk_core pin (the calibrated reach below). There they take a density of
  0.336, against 0.355 in salida_agg's east region. Within the plan's 3.4 mm
  the same cells filled the south-east triangle at 0.61. The minimum free
  count compares the block manager's counts in every cycle, so it stands
  beside them. The lanes, ingest, records, registers, timestamp and
  dividers stand west of the field. The pins are placed by side from the
  port names, with ``clk_core`` first.
* The top margin over the field keeps rows only in a band of 65 um above the
  macros, where the buffers of the north pins stand. The rows east of the
  field add about 14,000 taps, and the cut rows above the band held nothing
  but taps.

Clock tree of salida_agg64
^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative's clk_core tree is the scripted tree of salida_agg, built by
``flow/clock_tree.tcl`` with six cells from the pin to every sink, on points
derived from its own floorplan. What is new is the reach: the farthest macro
clock pin stands about 4.1 mm from the clk_core pin and the registers east
of the field up to 4.0 mm, against 3.44 and 3.1 mm in salida_agg. The targets
are those of salida_agg, and the tree is judged first on the placement
estimate at the slow corner: the latest clk_core sink at 3.0 ns or less, the
divided clocks within 3.7 ns, skew within 0.45 ns and the level count of the
table below.

Trunk
"""""

We compared three trunks with the clock budget script, from the slow Liberty
with chained slews and the 1.05 late derate of the constraints, counted from
the clk_core pin as the timer counts it::

   $ python3 scripts/clock_budget.py --liberty $LIB_SLOW --trunks

================================  ======  =======  =======  ========  ==================  ==================
Trunk                             Hop     Delay    Slew     Per mm    Registers, 3.4 mm   Macro pins, 4.2 mm
================================  ======  =======  =======  ========  ==================  ==================
clkbuf_16, present wire figures   0.9 mm  0.571    0.323    0.635     3.513 ns, 7 cells   3.551 ns, 7 cells
clkbuf_16, present wire figures   1.3 mm  0.727    0.448    0.559     3.290 ns, 6 cells   3.329 ns, 6 cells
clkbuf_16, 2W met3/met4 rule      0.9 mm  0.518    0.280    0.576     3.328 ns, 7 cells   3.347 ns, 7 cells
clkbuf_16, 2W met3/met4 rule      1.3 mm  0.650    0.385    0.500     3.108 ns, 6 cells   3.126 ns, 6 cells
clkinv_16 pairs, 2W rule          1.3 mm  0.478    0.171    0.368     2.780 ns, 9 cells   2.764 ns, 9 cells
================================  ======  =======  =======  ========  ==================  ==================

Delays and slews are in ns. The present wire figures are those of the
placement estimate's clock layer (met3) at half the resistance. The 2W rule
also halves the resistance and takes the mean of the met3 and met4
capacitance, since a hop runs on both: the seven extracted trunk nets of
release 1.3, which carry that rule, came to 1.79e-4 pF/um on average,
within 2% of that mean. Below the region driver each path has the levels of
release 1.3's placement (drain drivers of 2 or 3 taps over about 1 mm, taps
of 5 leaves, leaves of 24 flip-flops; field drivers of 2 taps over about
1.15 mm and leaves of one or two macro pins).

* The 2W rule with 1.3 mm clkbuf_16 hops is the trunk: the fastest with six
  cells to every sink, 0.50 ns a millimetre against 0.58 for 0.9 mm hops,
  with 0.385 ns of slew within the 0.5 ns transition limit. 0.9 mm hops need
  a seventh cell to reach 3.4 mm.
* Pairs of clkinv_16 are 0.35 ns faster at 4.2 mm, but a pair is two cells:
  the far regions would take nine cells and the near ones six or seven, so
  the regions would be balanced by delay cells rather than by the table, and
  the table of release 1.3 would no longer hold. We keep them as the fallback
  if the estimate misses 3.0 ns.

The placement estimate does not see the rule's width, so the estimate of a
hop is that of a plain wire on the layers it takes. On release 1.3's
placement the budget stood 0.03 to 0.10 ns above the estimate at the driver
inputs, 0.07 ns above it at the latest drain register (3.092 against
3.024 ns) and at least 0.13 ns above it at the field's macro pins.

Reach budget
""""""""""""

The budget above is calibrated on the routed layout. For each kind of sink
its hop cost is scaled so that it meets the latest routed arrival at the
farthest sink of that kind, and the reach is where the scaled budget comes
at 3.2 ns, the plan's 3.3 ns less 0.1 ns. The near regions are balanced to
the far ones, so a fit over all regions would measure the balance and not
the wire. ``scripts/clock_budget.py --calibrate`` gives, on the routed
layout of the first pass (run 032):

==================  ==================  ===============  ========  =========
Sinks               Farthest, latest    Budget there     ns a mm   Reach
==================  ==================  ===============  ========  =========
Registers           3,392 um, 2.979 ns  3.105 ns         0.461     4.11 mm
Macro clock pins    4,077 um, 3.155 ns  3.085 ns         0.521     4.21 mm
==================  ==================  ===============  ========  =========

The 0.1 ns margin leaves 0.3 ns to the 3.5 ns limit, more than the 0.26 ns
by which release 1.3's copies moved a clock figure. The floorplan check
holds macro clock pins and the field's read registers within 4.2 mm and
every register outside the field within the cell reach, 4.0 mm, where the
east rows end. On the release build the farthest register stands at
3,991 um and its region's latest sink comes at 2.981 ns (run 033). The placement estimate stands
above the routed arrivals at the drain, whose trunk runs along the sparse
south margin, and below them in the west, whose wires extract 20 to 40%
heavier, so the estimate's 3.0 ns gate does not bound the routed insertion
there: on the build of f7e4dde the latest sink came at 3.164 ns on the
estimate and at 3.103 ns routed.

Points
""""""

The points come from the floorplan data by the rules of salida_agg, which
give its own points unchanged, with the settings of the derivative
(``flow/salida_agg64.mk``, section CLOCK TREE):

* The field's rows have a point in each column gap, half the gap east of the
  west column. A gap whose rows are nearer along the drain's way than through
  a field hop of its own hangs on the east hop, which then stands where its
  segment from the junction and its own to the gap's north row are equal
  (gap 1: 1,286 um each, against 1,697 um through its own field hop).
* The drain's drivers stand 150 um east of the field at three points, at
  the mean heights of three parts of equal area of the east rows within the
  cell reach (``CTS_DRAIN_HEIGHT``, ``CTS_DRAIN_POINTS``). Each tap takes the
  point nearest in height.
* The drain takes a branch of its own from a second root at the pin, along
  the south margin under the first macro row (``CTS_DRAIN_MARGIN``). Its
  shared hop stands a third of the way to the farthest point, and each
  point has its own hop on the margin, halfway along what is left
  (``CTS_DRAIN_PART_HOPS``). With one hop place for all, the hop to the
  north point drove 1.37 mm, over the hop length. Through the junction on
  the south read channel the way to a drain point south of it ran 400 um
  longer, and the latest drain sink came at 3.22 ns against 3.09 ns.
* The roots go back to the pin after the first legalization
  (``CTS_ROOT_SETTLE``), which had pushed them 40 to 110 um toward the field
  and put 0.07 ns of pin wire before every branch.
* The drain's taps take six leaves (``CTS_DRAIN_LEAVES_PER_TAP``), the
  field's sides a driver for every two taps (``CTS_FIELD_TAPS_PER_DRIVER``;
  four taps over 1,070 um put the read registers of pair 5, 4.1 mm from the
  pin, at 3.08 ns), the record drivers eight taps each
  (``CTS_RECORD_TAPS_PER_DRIVER``; with twelve the widest records' taps saw
  0.531 ns of slew in the sign-off extraction) and hops of at most six
  drivers (``CTS_RECORD_HOP_DRIVERS``; with eight a robustness copy's hop
  came to 0.519 ns of slew in sign-off).
* A west part driver takes three taps (``CTS_WEST_TAPS_PER_DRIVER``). Over
  the lanes and records the extracted clock wires carry 1.8 to 2.1e-4 pF/um,
  20 to 40% above the placement estimate and a third of it coupling, and
  with six taps the west came 0.2 to 0.3 ns later routed than estimated.
* The balance sizes the field's drivers ahead of the taps
  (``CTS_BALANCE_FIELD_DRIVERS``). The field's rows now hold the read
  registers, and those of pair 0 near the pin came 0.45 ns before the latest
  sink, on leaves of 12 to 24 registers that no slower step keeps within the
  0.20 ns leaf bound. The routed balance steps the field's and the drain's
  drivers too, ahead of their taps (``CTS_ROUTED_DRIVERS``).
* A register that repair and legalization move more than 150 um from its
  leaf gets a leaf near it in the field as well as in the drain and the
  west (``CTS_REATTACH_FIELD``): read registers upsized in a full read
  channel were legalized into the east region.

The trunk nets carry the 2W rule on met3 and met4. Global routing accepted
the rule on every hop without error, so the rule stays on through routing.

Levels
""""""

=====================  ======  ===================================================================
Region                 Cells   From the clk_core pin to the sink
=====================  ======  ===================================================================
drain                  6       drain root, margin hop, one of 3 drain hops, one of 14 drivers,
                               tap, leaf
field, gap 0           6       root, field hop, row hop, driver, tap, leaf
field, gap 1           6       root, east hop, row hop, driver, tap, leaf
west                   6       root, west hop, part hop, one of 8 part drivers, tap, leaf
records                6       root, one of 4 record hops, one of 22 record drivers, tap,
                               record gate or copy, leaf
registers, ingest      6       root, west hop, driver, clk_fab or clk_smp gate, tap, leaf
ts                     6       root, west hop, ts driver, scan clock mux, tap, leaf
=====================  ======  ===================================================================

The clock report counts these on every layout (``scripts/clock_levels.tcl``,
six in every region) and fails where a region differs.

Resets
~~~~~~

``rst_n`` resets the clk_core, clk_fab and clk_smp domains, and
``ts_rst_n`` the clk_ts domain.

* ``rst_n`` is taken through a two-stage synchronizer in each of the
  three synchronous domains, for assertion and release alike, so no
  register at a port changes between edges of its own clock. The clk_core
  and clk_smp domains enter reset at the second rising edge of their clock
  at which ``rst_n`` is seen low, and leave it at the second at which it
  is seen high. The clk_fab domain follows one edge later, so that its
  synchronizer output, one edge ahead, lets the AHB response refuse a
  transfer whose data phase would start in reset.
* ``ts_rst_n`` asserts the clk_ts domain at once and is released through
  a two-stage synchronizer on clk_ts. The counter counts 1 at the third
  clk_ts rising edge at which ``ts_rst_n`` is seen high.
* ``rst_n`` must stay low for at least 8 clk_core cycles (two clk_smp
  periods), so that every domain sees it. ``ts_rst_n`` must stay low for
  at least 2 clk_ts periods.

While its domain is in reset no port accepts a transfer. ``axis_tvalid``
is 0, ingest words are ignored, and the AHB slave holds ``ahb_hreadyout``
high and answers every transfer with a two-cycle ERROR response. That
response comes from a small block that is never reset and follows the
synchronized clk_fab reset, so ``ahb_hreadyout`` changes only at clk_fab
edges.

A reset of ``rst_n`` alone empties the lanes, the queues and the drain,
returns every block to its free list, clears the counters and sequence
numbers and sets the registers to their reset values. A block that was
being sent is cut off: ``axis_tvalid`` falls without ``axis_tlast``, and
the receiver discards the partial block. A receiver that frames packets
by ``axis_tlast`` finds it because the next ``axis_tlast`` ends a packet
of more than 17 beats, whose last 17 beats are the next block. The
timestamp counter runs on.
A reset of ``ts_rst_n`` alone restarts the timestamp from 0. The core
keeps its last value until two agreeing samples of the new count arrive.

Scan
~~~~

In mode ``shift``, ``scan_mode`` and ``scan_en`` are 1 and clk_core runs
at 25 MHz. The three clock gates are forced on, so the dividers are
bypassed, the clk_ts domain is clocked from clk_core through the clock
mux, and the reset synchronizers are bypassed, so that ``rst_n`` drives
every reset. There are eight scan chains, stitched by location after the
first global placement. No chain ends on the first stage of a
synchronizer.

Rate and pool budget
--------------------

The figures below are those of ``salida_agg``. The rates do not depend
on the level, and the pool of ``salida_agg64`` is budgeted in
`Pool budget of salida_agg64`_.

================================  ==================================================
Item                              Figure
================================  ==================================================
Input                             8 samples per clk_smp = 2 per clk_core cycle = 150 Msample/s
Longest code                      25 bits, so at most 3.75 Gb/s of codes
Codes per block                   used bits exceed 935 of 960, so at least 38 codes
Beats per block                   17 (header, timestamp, 15 code words) = 1,088 bits
Worst output                      150e6 / 38 x 1,088 = 4.295 Gb/s, against 4.8 Gb/s (89.5% busy)
Pool per lane                     64 blocks, 28 open at 56 channels
Peak need per lane (lockstep)     28 open plus 28 queued = 56
Drain of one burst                56 x 17 = 952 of the 1,064 cycles between bursts
2 us of TREADY low                150 cycles
Worst case found                  59 of 64 blocks per lane, no drop
================================  ==================================================

With K_MODE 1, K_INIT 0 and full-scale random samples every code is an
escape. Every channel then fills at the same rate and the blocks of a lane
close within one group rotation. This is the bench's workload.

Rates need not be equal. A channel's next sample may come one clk_smp
period after its last, so after a lockstep close and reopen the
decimators may send one group alone. A lane then holds its open blocks,
the blocks queued by the close and the blocks that the one group closes
again before the drain has freed enough. At 64 channels that is 32 + 32 +
4 against 64 blocks, and no drain or allocation order helps while TREADY
is low. With 64 blocks a lane, 56 is the largest multiple of 8 channels
that rides it out.

The project's cycle model (``model/pool_cycle.py``) follows the ingest
slots, the lane pipeline, the queues, the drain's two-cycle search and
block return cycle by cycle. Its search covers the 2 us stall at every
cycle over more than a burst period, open blocks prefilled from 0 to 37
codes, each group alone after a lockstep close, a greedy group order that
feeds the channels nearest to closing, 300 random group sequences and
valid masks, skewed weights (WEIGHT 1 or 3 on one parity and 0 on the
other), drain gaps of one to three cycles per block, and a flush or
``rst_n`` in the window. It repeats the bench's 64-channel ``uneven`` run
exactly (57 samples dropped). With 64 blocks a lane it gives these peaks.

========  ==================  =================  ==============  ===========
Channels  Lockstep and stall  One group alone    Worst, any      Drops
========  ==================  =================  ==============  ===========
48        49 of 64            51 of 64           51 (54 gap 3)   0
56        56 of 64            59 of 64           59 (62 gap 3)   0
64        64 of 64            64 of 64           64              up to 58
========  ==================  =================  ==============  ===========

Drain gaps are outside this specification and are shown as margin. With
three idle cycles per block the drain is slower than full-rate escapes
and drops after about 8,500 cycles even at 56 channels. Both drain rules
of `Control`_ and `Drain`_ are needed: with one round robin over all
channels, WEIGHT 3 on the odd channels drops 223 samples at 56 channels,
and a FLUSH right after a lockstep close followed by ENABLE drops 328 with
TREADY high when ENABLE takes effect at once. The worst 56-channel
pattern is replayed by the bench run ``worst``
(``tests/cases/pool_worst.json``).

Pool budget of salida_agg64
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 64 channels each lane has 32 channels and 96 blocks.

======================================  ==================================================
Item                                    Figure
======================================  ==================================================
Pool per lane                           96 blocks, 32 open
Peak need per lane (lockstep)           32 open plus 32 queued = 64
Drain of one burst                      64 x 17 = 1,088 of the 1,216 cycles between bursts
One group alone after a lockstep close  32 open plus at most 36 queued = 68, so 28 spare
Worst case found                        67 of 96 blocks per lane, no drop
======================================  ==================================================

The one group alone is the case that 64 blocks a lane cannot serve.
After a lockstep close and reopen a lane holds 32 open blocks and 32
queued. If TREADY is then low for 2 us while one group alone feeds the
lanes, each lane codes one sample a cycle and closes a block at most
every 38 cycles. From the end of the stall the drain takes one of its
blocks every 34 cycles, since the lanes alternate. In any window of
``W`` cycles after the stall starts a lane's queue therefore holds at
most ::

   32 + W/38 - (W - 150)/34

blocks, the last term counting from ``W = 150``. The bound peaks when
TREADY returns, at about 36, so a lane needs 32 + 36 = 68 of its 96
blocks.

The cycle model repeats its whole search at 64 channels and 96 blocks a
lane. This run gave the figures below and wrote the worst legal pattern
to ``tests/cases/pool_worst64.json``, which the bench run ``worst`` of
``salida_agg64`` replays. ::

   $ python3 model/pool_cycle.py --search --channels 64 --lane-blocks 96 \
       --bound 64 --processes 3 --case tests/cases/pool_worst64.json
   search: 66178 runs in 286 s with 3 processes, 96 blocks a lane
   search: worst legal pattern at 64 channels: single group {"group": 0, "rotations": 1, "stall": 1191}, peak [66, 67], 0 dropped

=============================================  ===================  =====
Family                                         Peak, even and odd   Drops
=============================================  ===================  =====
lockstep and stall at every cycle              64, 64               0
open blocks prefilled                          64, 64               0
one group alone after a lockstep close         66, 67               0
greedy group order                             66, 66               0
random group sequences and valid masks         58, 59               0
mixed code lengths                             60, 60               0
skewed weights (1 and 3, 15 as margin)         66, 67               0
drain gap of one or two cycles per block       66, 67               0
drain gap of three cycles per block            69, 70               0
flush in the window                            64, 64               0
flush after the reopen                         62, 63               0
``rst_n`` in the window                        64, 64               0
=============================================  ===================  =====

Peaks are in blocks of a lane's 96. The worst legal pattern is group 0
alone for one rotation after a lockstep close, with TREADY low for 150
cycles from cycle 1,191. It peaks at 66 and 67 blocks, one under the
bound of 68, and drops nothing. The bench's ``uneven`` run, which drops
57 samples with 64 blocks a lane, drops none with 96 and peaks at 66 and
67 in the model's own check (``model/pool_cycle.py --validate``). With
three idle cycles per block the drain is slower than full-rate escapes
at 64 channels too (20 x 64 = 1,280 cycles for a burst that comes every
1,216), so the figure of that row holds only for the length of the
search's runs.

Without the drain and ENABLE rules of `Control`_ and `Drain`_ nothing
drops at 96 blocks either, but the peaks rise. One round robin over all
channels with WEIGHT 3 on the odd channels reaches 80, and a flush
right after a lockstep close with ENABLE taking effect at once reaches
88. The rules therefore stay at both levels.
