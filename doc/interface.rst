Salida-AGG interface
====================

All that is visible at the ports of ``salida_agg`` and of its 64-channel
derivative ``salida_agg64`` is given here, fully enough to verify either
block from. Both levels have the same ports, registers, header and order
rules. Where a value differs, the register table gives ``salida_agg``'s
and the level table below gives both.

Levels
------

===============================  ======================  ======================
Figure                           ``salida_agg``          ``salida_agg64``
===============================  ======================  ======================
channels served                  0 to 55 (groups 0-6)    0 to 63 (groups 0-7)
bank pairs, SRAM macros          4, 8                    6, 12
blocks a lane                    64                      96
``ing_group`` out of range       7, dropped and counted  none
DROP_WORDS                       counts group 7 words    reads 0
FREE_BLOCKS and MIN_FREE fields  0 to 64                 0 to 96
FREE_BLOCKS, MIN_FREE at reset   0x00400040              0x00600060
WEIGHT3                          channels 48 to 55,      channels 48 to 63
                                 bits 31:16 reserved
ID                               0x00380201              0x00400201
===============================  ======================  ======================

Ports
-----

=================  ===  =====  =====  ========  ====================================================
Port               Dir  Width  Side   Clock     Function
=================  ===  =====  =====  ========  ====================================================
clk_core           in   1      south            75 MHz root clock from the chip PLL
clk_ts             in   1      south            10 MHz time reference, asynchronous
rst_n              in   1      south            reset of the clk_core, clk_fab and clk_smp domains
ts_rst_n           in   1      south            reset of the clk_ts domain
div_sync           in   1      south  clk_core  high in the cycle before clk_fab and clk_smp rise together
ing_sample         in   128    west   clk_smp   eight signed 16-bit samples, sample i in bits 16i+15:16i
ing_group          in   3      west   clk_smp   group g: sample i is channel 8g+i
ing_valid          in   8      west   clk_smp   bit i: sample i is present
axis_tdata         out  64     east   clk_core  stream data
axis_tvalid        out  1      east   clk_core  stream valid
axis_tlast         out  1      east   clk_core  last beat of a block
axis_tready        in   1      east   clk_core  stream ready
ahb_hsel           in   1      north  clk_fab   slave select
ahb_haddr          in   12     north  clk_fab   byte address
ahb_htrans         in   2      north  clk_fab   transfer type
ahb_hwrite         in   1      north  clk_fab   write
ahb_hsize          in   3      north  clk_fab   transfer size
ahb_hwdata         in   32     north  clk_fab   write data
ahb_hready         in   1      north  clk_fab   previous transfer done
ahb_hrdata         out  32     north  clk_fab   read data
ahb_hreadyout      out  1      north  clk_fab   transfer done
ahb_hresp          out  1      north  clk_fab   error response
scan_mode          in   1      south  static    1 in mode shift
scan_en            in   1      south  clk_core  shift enable
scan_in            in   8      south  clk_core  scan chain inputs
scan_out           out  8      south  clk_core  scan chain outputs (0 until the chains are stitched)
=================  ===  =====  =====  ========  ====================================================

``scan_mode`` and ``scan_en`` are 0 in mode func.

Ingest
------

The decimators present one word per clk_smp cycle with no handshake. The
block registers ``ing_sample``, ``ing_group`` and ``ing_valid`` at each
clk_smp rising edge. Words are used only while ``STATUS.RUNNING`` is 1 at
the clk_core edge that follows, and are otherwise ignored and not
counted. A channel may get a sample in every clk_smp cycle. At
``salida_agg`` groups 0 to 6 carry channels 0 to 55, and a word of group 7
is dropped and counted in DROP_WORDS. At ``salida_agg64`` groups 0 to 7
carry channels 0 to 63 and no word is dropped for its group.

AXI4-Stream
-----------

Each block is one packet of 17 beats: the header, the timestamp and
fifteen code words (see the specification, sections Block format and
Drain). ``axis_tlast`` marks the 17th beat. Once ``axis_tvalid`` is 1,
it and ``axis_tdata`` and ``axis_tlast`` hold until ``axis_tready`` is 1
at a clk_core rising edge. ``axis_tkeep`` and ``axis_tuser`` are not
used.

Blocks of one channel leave in the order in which they closed, with
sequence numbers that rise by one modulo 2^16. Whenever both lanes have
a block queued, blocks of even and odd channels alternate. Within a lane
the order is the weighted round robin of the specification, section
Drain.

AHB-Lite
--------

The slave decodes every address that ``ahb_hsel`` selects. Only 32-bit
transfers (``ahb_hsize = 2``) are supported.

=========================================  ===================================================
Transfer                                   Response
=========================================  ===================================================
IDLE or BUSY                               zero-wait OKAY
write, 32-bit                              zero-wait OKAY; the register changes at the end of the data phase
read, 32-bit                               one wait state, then OKAY with the data
any size other than 32 bits                two-cycle ERROR; a write changes nothing
any transfer while clk_fab is in reset     two-cycle ERROR; a write changes nothing
unmapped address                           as a 32-bit transfer; reads give 0, writes change nothing
no transfer of this slave in data phase    ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0
=========================================  ===================================================

``ahb_hreadyout`` and ``ahb_hresp`` are registers loaded from the
unregistered ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``, so they
change only at clk_fab edges. The address and write data are registered.
A read returns the register as it is one clk_fab cycle after its address
phase.

A transfer whose address phase ends at the first or second clk_fab
rising edge at which ``rst_n`` is seen high gets ERROR, and one whose
address phase ends at the third or later is served. When ``rst_n`` falls,
a transfer whose address phase ends at the first or second clk_fab rising
edge at which ``rst_n`` is seen low is served: a read returns the register
as it is one clk_fab cycle after its address phase, and the reset then
clears what a write wrote. One whose address phase ends at the third such
edge or later gets ERROR.

Registers
---------

Byte addresses. Reserved bits read 0.

=======  ============  ====  ==========  ===========================================================
Offset   Name          Type  Reset       Fields
=======  ============  ====  ==========  ===========================================================
0x000    CTRL          RW    0x00000000  [0] ENABLE, [4] K_MODE (1: k fixed at K_INIT), [11:8] K_INIT
0x004    FLUSH         W     -           [0] write 1 to start a flush; reads 0
0x008    STATUS        RO    0x00000000  [0] FLUSH_BUSY, [1] RUNNING, [2] ENABLE_PENDING
0x00C    DROP_SAMPLES  RC    0x00000000  samples dropped for lack of a free block, saturating
0x010    DROP_WORDS    RC    0x00000000  words dropped for an out-of-range group, saturating
0x014    BLOCKS_SENT   RC    0x00000000  blocks whose last beat was accepted, wrapping
0x018    FREE_BLOCKS   RO    0x00400040  [6:0] free blocks of the even lane, [22:16] of the odd lane
0x01C    MIN_FREE      RC    0x00400040  [6:0] lowest free blocks of the even lane, [22:16] of the odd lane (1.1)
0x020    WEIGHT0       RW    0x00000000  channel 16n+i of WEIGHTn has bits 2i+1:2i
0x024    WEIGHT1       RW    0x00000000
0x028    WEIGHT2       RW    0x00000000
0x02C    WEIGHT3       RW    0x00000000  channels 48 to 55 in bits 15:0, bits 31:16 reserved
0x030    TIME_LO       RO    0x00000000  timestamp bits 31:0, running from the first read served after rst_n; a read also captures bits 63:32
0x034    TIME_HI       RO    0x00000000  timestamp bits 63:32 as captured by the last TIME_LO read
0x0FC    ID            RO    0x00380201  [23:16] CHANNELS, [15:0] version 0x0201 (0x0200 in 1.0)
=======  ============  ====  ==========  ===========================================================

RC registers are cleared by any 32-bit write, and the clear wins over a
count in the same cycle.

MIN_FREE (added in release 1.1; offset 0x01C is unmapped in release 1.0,
reads 0 and ignores writes) is the low-water mark of the pool:

* Each field holds the lowest value that the lane's FREE_BLOCKS field has
  had at a clk_core rising edge since the field was last loaded. At each
  clk_core rising edge a field takes the lane's count if the count is
  lower.
* Any 32-bit write to MIN_FREE loads both fields with the lanes' present
  counts; the write data are ignored. Like the clear of an RC counter, the
  load acts at the two clk_core edges of the clk_fab cycle that follows
  the write's data phase, and there it wins over a lower count. A read
  whose address phase directly follows the write's returns the counts
  after the load.
* A read returns the fields as they are one clk_fab cycle after its
  address phase, like every other register: a count reached in the last
  clk_core cycle before the read data are captured shows in the next read.
* ``rst_n`` sets both fields to the count of a lane after reset (64, or
  96 at ``salida_agg64``), so MIN_FREE reads 0x00400040 (0x00600060) after
  reset. ``ts_rst_n`` does not act on it.
* ENABLE and FLUSH do not act on it: a field keeps its low across both.
  A flush returns blocks, so it only raises FREE_BLOCKS, and a field falls
  again only when a lane takes a block.
* A refused transfer (a size other than 32 bits, or during reset) loads
  nothing.

A write of ENABLE = 1 starts a stopped block only when no flush runs and
no block is queued in either lane. Until then STATUS.ENABLE_PENDING is 1
and ingest words are ignored. A write with ENABLE = 1 while the block
runs keeps it running. ENABLE = 0 takes effect at once.

A FLUSH write is accepted only while CTRL.ENABLE is 0 and no flush runs. STATUS.FLUSH_BUSY is 1 for a read whose address phase
directly follows that of an accepted FLUSH write, so a second FLUSH write
right behind the first is refused.

Where requests meet
-------------------

==========================================  ==========================================================
Requests                                    Outcome
==========================================  ==========================================================
both lanes write the pool in one cycle      never the same bank pair: each lane owns half the pairs
lane write and drain read on one macro      different ports, never the same row (a block is open or sending)
two closes and a take in one cycle          all three performed; closes are for channels of different parity
close into an empty queue and a take        the block can be taken from the next cycle on
block returned and taken in one cycle       both performed; the returned block can be taken from the next cycle
counter increment and clearing write        the clear wins; the increment is lost
MIN_FREE write and a lower count (1.1)      the load wins; the field takes the present count
ENABLE set while a flush runs               takes effect when the flush has ended and every queue is empty
ENABLE set while a block is queued          takes effect when every queue is empty
FLUSH while ENABLE is 1 or a flush runs     ignored
AHB transfer during rst_n                   two-cycle ERROR, nothing written
read accepted just before rst_n acts        completes with OKAY and the register's value
write accepted just before rst_n acts       completes with OKAY, then cleared by the reset
ingest word during rst_n                    ignored, not counted
==========================================  ==========================================================
