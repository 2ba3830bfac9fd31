Design review
=============

The plan was reviewed twice before design work by reviewers who had only
the requirements and the plan. Every finding came with a failing case. The
table keeps each finding, what was changed, and the bench run (``+test=``
name) or flow run that covers it. Rows R1 to R11 come from the first
review, S1 to S3 from the second, and B1 from a bench run.

=====  ========  ==========================================================  ==========================================================  ==========================================
Id     Severity  Failing case                                                Fix, or reason for none                                      Covered by
=====  ========  ==========================================================  ==========================================================  ==========================================
R1     serious   With k fixed at 0 all blocks of a lane close within one     CHANNELS fixed at 64, with the bound derived in the          bench ``stall`` and ``workload`` (no drop);
                 rotation, so a lane needs 32 open plus 32 queued blocks.    specification, section Rate and pool budget. The drain      drain assertion in the RTL that it never
                 At 72 channels a cycle model dropped 42 samples with        sends blocks back to back.                                  idles while a block is queued
                 TREADY high. One idle drain cycle per block loses 2.
R2     serious   After ``rst_n`` alone the dividers restarted in an          ``div_sync`` loads a divide counter that has no reset, so   bench ``resets`` (every ``div_sync`` phase,
                 arbitrary phase, so ingest words were sampled 13.3 ns       clk_fab and clk_smp keep phase through ``rst_n``.           ``rst_n`` in mid-traffic)
                 after launch against a 24 ns input delay.
R3     serious   A flush with 50 bits in the open word padded only 14        A flush pads at least 25 ones and writes the next word as    bench ``flush`` (every fill count, every
                 ones, so a decoder read the stale next word.                all ones when needed.                                       block decoded)
R4     serious   HREADYOUT from an asynchronously reset flop changed 1 ns    clk_fab runs through ``rst_n``. In reset HREADYOUT stays    bench ``ahb`` and ``resets`` (traffic
                 before a fabric edge, and with clk_fab stopped a write      high and every transfer gets a two-cycle ERROR from logic   across ``rst_n``, first access after release)
                 got OKAY but was lost.                                      that changes only on clk_fab edges.
R5     serious   A K_MODE write after 10 codes switched k for code 11        K_MODE and K_INIT are copied into the channel record at     bench ``kchange``
                 while the header still said adaptive.                       open.
R6     serious   With every AHB input registered, HREADYOUT could not        HREADYOUT and HRESP load from the unregistered HSEL,        bench ``ahb`` (protocol assertions,
                 answer its own transfer.                                    HTRANS[1] and HREADY. Reads take one wait state.            back-to-back transfers, IDLE with HSEL high)
R7     serious   The outline was sized from unscanned cell area, giving      The outline is sized from the placed area, and the          floorplan check in CI (utilization, column
                 48% rather than 45% and 9 um of spare core height.          floorplan script checks the macro column against the core.  fit)
R8     serious   The divider-matching delay on the longest clock path gave   The east trunk leaves the pin through the always-enabled    clock insertion and skew script on the
                 3.1 to 3.9 ns of insertion against 3.5 ns.                  gate only, and every sink is balanced to the east arrival.  routed design (not run yet)
R9     serious   In shift the bypass mux skipped the divider flop, so        The divided clocks are clock gates on clk_core with the     the same script in shift, and hold in shift
                 clk_fab and clk_smp sinks arrived 0.63 ns early.            same gate cell on clk_core, all forced on in shift.         at the fast corner (not run yet)
R10    minor     addr1[8:7] and addr1[1:0] sit among the write pins, so      Pin sides are taken from the LEF and counted in the          global-route overflow at placement
                 the write channels also carry read address.                 channel sizes.
R11    minor     ``$clog2(CHANNELS/8)`` is not whole at 48, 72 or 80, and    The group width is ``$clog2(CHANNELS/8)`` and out-of-range   none at 64 channels: every 3-bit group is
                 a group beyond the last selected another channel.           words are dropped and counted.                              valid, so the check is not built and no run
                                                                                                                                         can reach it
S1     serious   Uneven rates after a lockstep close with TREADY low for     None inside the pool. All 128 blocks are in use (64 open,   bench ``uneven``: drops and gap flags are
                 2 us: group 0 alone closes again at cycle 208 while the     64 queued), so any fix needs fewer channels or more         checked exactly. Listed as open in the
                 drain has freed about four blocks, so samples drop.         blocks. CHANNELS stays at 64 for the 64-channel recorder.   README and in signoff/pending
S2     serious   FLUSH accepted while a sample is still in the lanes, so     FLUSH waits until the ingest and both lanes are empty.      bench ``enable_flush``
                 L3 writes back an open record for a block already queued.   ENABLE set during a flush takes effect when it ends.
                                                                             STATUS.FLUSH_BUSY shows it.
S3     serious   ``rst_n`` asserted asynchronously clears the AXI            ``rst_n`` is asserted as well as released through each      bench ``axi_reset``; timing of the reset
                 registers between clk_core edges, inside the receiver's     synchronous domain's synchronizer. The minimum reset length  synchronizer outputs as ordinary paths
                 setup window.                                               is 8 clk_core cycles.
B1     minor     Found by the bench, not the review: ENABLE set again at    None in the pool, for the reason of S1. The integration     bench ``enable_flush`` (full-traffic variant
                 once after a flush under full-scale traffic. The flush      notes tell software to wait for FREE_BLOCKS before          checks that the drops are counted exactly)
                 queues every open block, so the pool is empty when the      setting ENABLE. Drops are counted and flagged.
                 channels reopen and samples drop.
=====  ========  ==========================================================  ==========================================================  ==========================================
