Design review
=============

The plan was reviewed twice before design work by reviewers who had only
the requirements and the plan. Every finding came with a failing case.
The table keeps each finding, what was changed, and the bench run
(``+test=`` name) or flow run that covers it. Rows R1 to R11 come from the
first review, S1 to S3 from the second, and B1 from a bench run.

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
     - CHANNELS fixed at 64, with the bound derived in the specification, section Rate and pool budget. The drain sends blocks back to back.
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
     - clock report on the routed design at both corners; clk_core insertion is still over 3.5 ns (runs 003 to 006), listed as open
   * - R9
     - serious
     - In shift the bypass mux skipped the divider flop, so clk_fab and clk_smp sinks arrived 0.63 ns early.
     - The divided clocks are clock gates on clk_core with the same gate cell on clk_core, all forced on in shift.
     - clock report in shift, and hold in shift at the fast corner (runs 003 and 006)
   * - R10
     - minor
     - addr1[8:7] and addr1[1:0] sit among the write pins, so the write channels also carry read address.
     - Pin sides are taken from the LEF and counted in the channel sizes.
     - global-route overflow (runs 002, 003, 006)
   * - R11
     - minor
     - ``$clog2(CHANNELS/8)`` is not whole at 48, 72 or 80, and a group beyond the last selected another channel.
     - The group width is ``$clog2(CHANNELS/8)`` and out-of-range words are dropped and counted.
     - none at 64 channels: every 3-bit group is valid, so the check is not built and no run can reach it
   * - S1
     - serious
     - Uneven rates after a lockstep close with TREADY low for 2 us: group 0 alone closes again at cycle 208 while the drain has freed about four blocks, so samples drop.
     - None inside the pool. All 128 blocks are in use (64 open, 64 queued), so any fix needs fewer channels or more blocks. CHANNELS stays at 64 for the 64-channel recorder.
     - bench ``uneven``: drops and gap flags are checked exactly. Listed as open in the README and in ``signoff/pending``
   * - S2
     - serious
     - FLUSH accepted while a sample is still in the lanes, so L3 writes back an open record for a block already queued.
     - FLUSH waits until the ingest and both lanes are empty. ENABLE set during a flush takes effect when it ends. STATUS.FLUSH_BUSY shows it.
     - bench ``enable_flush`` and ``refill``
   * - S3
     - serious
     - ``rst_n`` asserted asynchronously clears the AXI registers between clk_core edges, inside the receiver's setup window.
     - ``rst_n`` is asserted as well as released through each synchronous domain's synchronizer. The minimum reset length is 8 clk_core cycles.
     - bench ``axi_reset``; the synchronizer outputs are timed as ordinary paths
   * - B1
     - minor
     - Found by the bench: ENABLE set again at once after a flush under full-scale traffic. The flush queues every open block, so the pool is empty when the channels reopen and samples drop.
     - None in the pool, for the reason of S1. The integration notes tell software to wait for FREE_BLOCKS before setting ENABLE. Drops are counted and flagged.
     - bench ``refill`` (drops and gap flags counted exactly)
