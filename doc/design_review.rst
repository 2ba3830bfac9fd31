Design review
=============

The plan was reviewed twice before design work by reviewers who had only
the requirements and the plan, and its second revision (56 channels and
the clock reach) was reviewed again with the first layout's figures. Every
finding came with a failing case. The table keeps each finding, what was
changed, and the bench run (``+test=`` name) or flow run that covers it.
Rows R1 to R11 come from the first review, S1 to S3 from the second, B1
from a bench run, and V1 to V5 from the review of the revision.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - With k fixed at 0 all blocks of a lane close within one rotation, so a lane needs 32 open plus 32 queued blocks. At 72 channels a cycle model dropped 42 samples with TREADY high. One idle drain cycle per block loses 2.
     - CHANNELS was fixed at 64, and at 56 since the revision, with the bound derived in the specification, section Rate and pool budget. The drain sends blocks back to back.
     - bench ``stall`` and ``workload`` (no drop); drain assertion in the RTL that it never idles while a block is queued
   * - R2
     - serious
     - After ``rst_n`` alone the dividers restarted in an arbitrary phase, so ingest words were sampled 13.3 ns after launch against a 24 ns input delay.
     - ``div_sync`` loads a divide counter that has no reset, so clk_fab and clk_smp keep phase through ``rst_n``.
     - bench ``resets`` (every ``div_sync`` phase, ``rst_n`` in mid-traffic)
   * - R3
     - serious
     - A flush with 50 bits in the open word padded only 14 ones, so a decoder read the stale next word.
     - A flush pads at least 25 ones and writes the next word as all ones when needed.
     - bench ``flush`` (every fill count, every block decoded)
   * - R4
     - serious
     - HREADYOUT from an asynchronously reset flop changed 1 ns before a fabric edge, and with clk_fab stopped a write got OKAY but was lost.
     - clk_fab runs through ``rst_n``. In reset HREADYOUT stays high and every transfer gets a two-cycle ERROR from logic that changes only on clk_fab edges.
     - bench ``ahb`` and ``resets`` (traffic across ``rst_n``, first access after release)
   * - R5
     - serious
     - A K_MODE write after 10 codes switched k for code 11 while the header still said adaptive.
     - K_MODE and K_INIT are copied into the channel record at open.
     - bench ``kchange``
   * - R6
     - serious
     - With every AHB input registered, HREADYOUT could not answer its own transfer.
     - HREADYOUT and HRESP load from the unregistered HSEL, HTRANS[1] and HREADY. Reads take one wait state.
     - bench ``ahb`` (protocol assertions, back-to-back transfers, IDLE with HSEL high)
   * - R7
     - serious
     - The outline was sized from unscanned cell area, giving 48% rather than 45% and 9 um of spare core height.
     - The outline is sized from the placed area, and the floorplan script checks the macro column against the core.
     - floorplan check in CI (utilization, column fit); flow run 000
   * - R8
     - serious
     - The divider-matching delay on the longest clock path gave 3.1 to 3.9 ns of insertion against 3.5 ns.
     - The east trunk leaves the pin through the always-enabled gate only, and every sink is balanced to the east arrival.
     - clock report on the routed design at both corners; clk_core insertion 3.178 ns and skew 0.380 ns at the slow corner on the routed 56-channel layout (run 013), after the changes of V3 and V4, closed at release 1.0
   * - R9
     - serious
     - In shift the bypass mux skipped the divider flop, so clk_fab and clk_smp sinks arrived 0.63 ns early.
     - The divided clocks are clock gates on clk_core with the same gate cell on clk_core, all forced on in shift.
     - clock report in shift (skew 0.380 ns over every register at the slow corner, run 013), and hold in shift at the fast corner (+0.068 ns, sign-off run 015); V3 later took the gate off clk_core
   * - R10
     - minor
     - addr1[8:7] and addr1[1:0] sit among the write pins, so the write channels also carry read address.
     - Pin sides are taken from the LEF and counted in the channel sizes.
     - global-route overflow (runs 002, 003, 006); no edge over capacity on the final layout (run 013)
   * - R11
     - minor
     - ``$clog2(CHANNELS/8)`` is not whole at 48, 72 or 80, and a group beyond the last selected another channel.
     - The group width is ``$clog2(CHANNELS/8)`` and out-of-range words are dropped and counted.
     - bench ``enable_wait`` and ``random`` (group 7 among the traffic at 56 channels, counted in DROP_WORDS)
   * - S1
     - serious
     - Uneven rates after a lockstep close with TREADY low for 2 us: group 0 alone closes again at cycle 208 while the drain has freed about four blocks, so samples drop.
     - CHANNELS = 56 (revision 2). A lane then peaks at 59 of its 64 blocks in the worst case that the cycle model finds.
     - bench ``uneven`` (same stimulus, no drop allowed) and ``worst`` (the model's worst 56-channel pattern); the search in ``model/pool_cycle.py``
   * - S2
     - serious
     - FLUSH accepted while a sample is still in the lanes, so L3 writes back an open record for a block already queued.
     - FLUSH waits until the ingest and both lanes are empty. ENABLE set during a flush takes effect when it ends. STATUS.FLUSH_BUSY shows it.
     - bench ``enable_flush`` and ``enable_wait``
   * - S3
     - serious
     - ``rst_n`` asserted asynchronously clears the AXI registers between clk_core edges, inside the receiver's setup window.
     - ``rst_n`` is asserted as well as released through each synchronous domain's synchronizer. The minimum reset length is 8 clk_core cycles.
     - bench ``axi_reset``; the synchronizer outputs are timed as ordinary paths
   * - B1
     - minor
     - Found by the bench: ENABLE set again at once after a flush under full-scale traffic. The flush queues every open block, so the pool is empty when the channels reopen and samples drop.
     - Closed by the rule of V2: ENABLE takes effect only when every queue is empty, so the channels reopen into a free pool.
     - bench ``enable_wait`` (no drop); ``refill`` now overflows the pool with TREADY low for 900 cycles and counts the drops and gap flags exactly
   * - V1
     - serious
     - One round robin over all channels with WEIGHT 1 on the odd channels and 0 on the even ones: after a lockstep close, group 0 alone refills the even lane faster than the drain frees it, and samples drop with TREADY never low, more with the 2 us stall.
     - The drain alternates between the lanes whenever both have a block queued, with the weighted round robin within each lane. In the cycle model the old order drops 223 samples at 56 channels with WEIGHT 3 on the odd channels, and the new one none with any weights.
     - bench ``weights`` (WEIGHT 1 on the odd or the even channels, or 3 on the odd ones, and 0 on the rest, after a lockstep close, with and without the stall); cycle-model search with skewed weights; the RTL assertion that takes alternate when both lanes hold a block
   * - V2
     - serious
     - Lockstep close, reopen, ENABLE = 0, FLUSH 60 cycles later, ENABLE = 1 12 cycles after that: each lane holds 56 queued blocks while its 28 channels reopen at once. The cycle model drops 328 samples with TREADY high and 527 with the stall.
     - A write of ENABLE = 1 takes effect only when no flush runs and every queue is empty. STATUS.ENABLE_PENDING shows the wait.
     - bench ``enable_wait`` (that sequence under full traffic, with and without the stall); RTL assertion that RUNNING never rises while a block is queued
   * - V3
     - serious
     - Taking the always-enabled gate off clk_core makes the divided clocks a gate later than clk_core. In shift the divided and clk_ts registers join clk_core's domain, and a clk_ts tree of about 1 ns against 2.6 to 3.2 ns would give about 2 ns of skew.
     - The gate left clk_core (to shorten its longest path), and the tree builder balances the divided trees and the clk_ts tree below the scan clock mux to the clk_core registers, gate delay included.
     - clock report at both corners in both modes (run 013): crossing differences within 0.18 ns, and skew in shift over all 13,470 register and macro clock pins 0.380 ns at the slow corner
   * - V4
     - serious
     - The trunk budget read the zero-load Liberty entry. With chained slews a 0.9 mm hop costs about 0.5 ns, so the 4.1 to 4.5 mm from the clk_core pin to the north-east macro costs more than the 3.5 ns insertion allows.
     - The floorplan holds the clock reach, the distance from the clk_core pin to the farthest clock sink, to 4.1 mm, and keeps standard cells within 3.1 mm of the pin. The macro field moved west to the keep-out. The budget is derived from the Liberty tables in the specification, section Clock tree.
     - floorplan check in CI (clock reach 3,180 um, run 013); placement-estimate latency per version (run 012); clock report (3.178 ns routed, run 013)
   * - V5
     - minor
     - The 38,600 cells at 56 channels are counted before the tree, while routed counts include the tree, hold repair and diodes, so the claim that 56 comes nearest to 38,000 depends on the stage.
     - The choice of 56 rests on the pool bound. Sizes are stated at a named stage.
     - specification, section Size: synthesis, placement before the tree and routed, at 64 and 56 channels
