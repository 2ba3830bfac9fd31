Block pool protocol models
==========================

The ownership protocol of the block pool is checked in two Murphi models
before the block manager, pool and drain RTL are relied on. They run with
``make model`` (``model/murphi/run.sh``), outside CI. The script compiles
each model with rumur and the C compiler at ``-O2 -mcx16``, runs it on two
threads and fails on any error or on a run longer than five minutes.

Both models are built at the smallest size at which requests collide: two
lanes of two channels each (channels of different parity, as in the
design), two blocks per lane, so that a lane can run out of blocks and one
channel can have two blocks queued. Fields that are idle (a free block's
owner, a closed record's block and word, an empty queue's head and tail)
are undefined, so that equal situations give one state.

Message model
-------------

``model/murphi/pool.m`` treats every step as a message to the unit that
holds the block: take from the free list, pool write, close, flush
operation, drain take, drain read and return. Each handler checks the
block's state from the table in the specification, section Block manager,
and a message that the state does not expect is an error. Blocks have
three words (timestamp and two code words), which is the least that lets
a flush leave fewer than 25 bits in a word below the last one.

* The lane takes any free block of its own, since the specification
  leaves the choice free.
* A flush may start in any state. Samples then stop, as they do while
  ENABLE is 0, and the drain goes on.
* The drain alternates between the lanes when both have a block queued
  and uses the weighted round robin of the specification, section Drain,
  within each lane, with channel 0 at weight 1 and the others at 0. It may
  take the next block before its return message has been delivered.

It checks that every block is in exactly one place (free list, one open
record, one queue or the drain), that only the channel holding a block
open writes it, that only the drain reads it and only while sending, that
every word up to the last one a decoder needs was written by the fill
that is read, and that blocks of one channel leave in close order. Two
liveness properties require that every lane can get a free block again
and that every block can return to its free list from any state.

Cycle model
-----------

``model/murphi/pipeline.m`` advances every register at each clock edge:
the slot counter of the ingest, the four-stage lane loop (record read in
L0, free block taken in L2, pool write and record write-back in L3), the
free lists, the pool write register one cycle ahead of the macro, the
next-block, head, tail and empty tables, the drain with its take, read
register and return register, the lane of the last take and each lane's
weighted round robin state. Each
cycle chooses the slot's sample, whether a code fills its word, which
free block is taken and whether the output FIFO has room, which is the
only stall the specification states. The lane loop has no stall and no
bypass. Blocks have two words here.

The drain takes a block in one cycle, issues one read a cycle from the
next cycle on, and is ready again in the cycle after its last read was
issued, when its return register pushes that block onto the free list.
The macro samples a read one edge after it was issued.

Besides the checks of the message model it checks that no read and write
meet on one row at one edge, that no write of an earlier fill reaches the
macro after the block was taken again, that no new owner writes a block
before its last read has been sampled, and that no record is read in L0
while a sample of the same channel is in L1 to L3.

Decisions
---------

The models forced three choices that the specification leaves open or
states in a way that fails. The specification's sections Flush, Drain
and Block manager must state them.

* **Flush with fewer than 25 bits left.** Read as written, the first
  flush round closes the block and the second round finds the record
  closed and does nothing, so the all-ones word is never written. If the
  second round wrote it through the old block number instead, it would
  write a queued or sending block, and the drain can read that word in
  the 32 cycles between the rounds. We decided that a block closes at the
  flush operation that writes its last word. The first round pads and
  writes the open word and closes the block if at least 25 ones went in.
  Otherwise the record stays open with the next word index, and the
  second round writes that word as all ones and closes the block.
* **Round robin search.** When the only non-empty queue is the current
  channel's and its visit count is used up, a search over the other
  channels finds nothing and the drain stops with a block queued. The
  search wraps round to the current channel itself and starts a new visit
  there.
* **Close and take on a one-block queue.** With head equal to tail, a
  take sets the queue empty while the close in the same cycle links the
  new block behind the taken one, so the new block is lost. When a take
  empties a queue in the cycle in which a close joins it, the closing
  block becomes head and tail and the queue stays non-empty.

The constants ``FLUSH_CLOSES_IN_ROUND_ONE``, ``SEARCH_SKIPS_CURRENT`` and
``CLOSE_REFILLS_TAKEN_QUEUE`` select the rejected readings, and the run
script checks that each still gives its counterexample.

Results
-------

The passing runs explore the full state space, liveness included, on two
threads. A failing run stops at its first error, after a number of states
that changes from run to run with two threads.

=========================  =========  =====  ===============================================
Run                        States     Time   Result
=========================  =========  =====  ===============================================
message model              2,493,042  139 s  no error
cycle model                944,826    120 s  no error
flush closes in round one             < 1 s  read of a word that this fill never wrote, 8 steps
search skips current                  < 1 s  drain waits while a block is queued, 11 steps
plain queue update                    4 s    a block in no place, 17 cycles
=========================  =========  =====  ===============================================

The counterexamples are short:

* Flush: channel 0 opens a block, a flush starts, and the first round
  finds fewer than 25 bits left in word 1. It writes word 1 and closes the
  block, the drain takes it at once and reads word 2, which no one wrote.
* Search: channel 1 (weight 0) closes two blocks while every other queue
  is empty. The drain takes the first, and for the second finds no other
  channel.
* Queue update: channel 3 has one block queued. In the cycle in which the
  drain takes it, the odd lane closes the channel's next block, and the
  queue ends up empty with that block linked behind the one being sent.

With the stated timing the margins are wide. A returned block is first
written by a new owner three edges after its last read is sampled
(return, L2, L3, write register), and the closing word of a block reaches
the macro at least three edges before the drain samples a read of it.

Each counterexample becomes a bench test:

* Flush at every fill of word 1 to 14 with TREADY high and no other block
  queued, so that the drain takes the flushed block at once, and every
  block decoded by the reference model. This extends the flush test of
  design review finding R3.
* One channel alone with weight 0 at full rate and every other channel
  idle, with the assertion that the drain never idles while a block is
  queued.
* A TREADY stall whose release cycle is swept over one block period of a
  single active channel, so that a take of its only queued block meets
  the close of its next block, with a coverage point on that case and a
  check that every closed block leaves exactly once and in order.

Left out
--------

* The gap and flush flags, drop counting, K fields, timestamps, code
  values and resets. Data is checked only as the identity of the fill
  that wrote each word.
* The bound on how long a queued channel waits under the weights. A
  counter for it raised the message model to 4.4 million states and 219 s,
  so it was taken out and the bench measures it instead.
* In the cycle model, flush operations and the read path after the macro
  (read register, output FIFO, AXI). The flush rounds of the design are
  32 cycles apart, against the four cycles of the lane loop, so a round
  never reads a record before the previous round wrote it back. This holds
  only while each lane has at least four channels.
* Three blocks per lane and longer blocks. Larger sizes were not run.
