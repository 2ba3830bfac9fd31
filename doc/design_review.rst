Design review
=============

The plan was reviewed twice before design work by reviewers who had only
the requirements and the plan, and its second revision (56 channels and
the clock reach) was reviewed again with the first layout's figures. Every
finding came with a failing case. The table keeps each finding, what was
changed, and the bench run (``+test=`` name) or flow run that covers it.
Rows R1 to R11 come from the first review, S1 to S3 from the second, B1
from a bench run, and V1 to V5 from the review of the revision. The third
revision (release 1.2) has its own table below.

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
     - bench ``ahb`` and ``resets`` (traffic across ``rst_n``, first access after release), ``reset_reads`` (reads across the entry into and the release of ``rst_n``, judged by clk_fab edge)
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

Revision 3: release 1.2
-----------------------

The third revision folds ECO 1 into the RTL and builds the clk_core tree
by script. One reviewer checked it against the requirements, the rest of
the plan and the run records of releases 1.0 and 1.1. The ECO 1 patch,
applied to copies of the RTL, the bench and the design description, gave
exactly the files of the main line. The fast corner was found sound,
since a west branch balanced at the slow corner is about 0.1 ns early at
the fast corner, which hold repair covers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - W1
     - serious
     - The plan gave 2.0 ns to a region driver 3.2 mm from the pin. The budget script gives 2.27 to 2.40 ns for that trunk, the driver and two levels add 1.06 ns and each further level about 0.33 ns, so three or four levels give 3.65 to 4.1 ns on the estimate against a 3.3 ns routed target.
     - Each driver is budgeted in whole hops with the budget script, driver delay counted. The farthest drivers (the drain's) have 2,556 um of trunk and are reached with the root and two hops at 1.86 ns, with only a tap and a leaf below them. Routing starts only when the estimate is at most 3.0 ns.
     - budget table in the specification, section Clock tree; placement-estimate latency of each structure version in run 021 (2.963 ns for version 12, the first routed), and 2.937 ns for the release structure in run 023
   * - W2
     - serious
     - A pin move or a netlist change re-places the whole block and redraws every region tree. If the latest region gains one builder level, insertion rises by 0.32 to 0.40 ns, from 3.3 ns to about 3.64 ns against 3.5 ns, and shift skew from 0.38 to about 0.72 ns. A balance at the top cannot take the level out again.
     - The script builds every level down to the leaves and no tree builder runs after it, so every sink sits six cells below the pin. The specification tables the levels of each region, and the clock report fails where a region's count differs from the table.
     - clock report level count on the release build (run 023) and on every robustness copy (run 022)
   * - W3
     - serious
     - Only clk_core insertion had a tolerance. In the tree builder's pin trial (run 016) insertion stayed at 3.173 ns while skew rose from 0.380 to 0.464 ns, and crossing differences and fast hold were not compared. Three draws, two of them known in advance, pass a tree that fails one change in three with probability 0.30. The later-ECO copy, rebuilt from RTL, tested neither the ECO reserve nor clock-pin slew.
     - Every clock figure (each insertion, each skew and the shift skew, each crossing difference) stays within 0.15 ns of the release build and within its limit, and fast hold stays met, in eight copies chosen before their outcome. They move the clk_core pin 5, 20 and 50 nm in x and in y, allow and2_0, and keep another cell out of synthesis. The ECO reserve is 0.2 ns of insertion and 10 ps of clock-pin slew at the typical corner on the release build.
     - robustness record with the eight copies against the release build (run 022)
   * - W4
     - minor
     - Only the ECO 1 configuration held ports, pins, pin order and outline, and it leaves the main line. Release 1.2 places its pins again on a new netlist, and run 016 showed that a changed pin shape passes DRC and LVS.
     - The release configuration has a [frozen] table (ports, pins, pin order, outline) that starts from release 1.0's final DEF, which make builds from its commit. The floorplan draws every pin but clk_core from release 1.0's boxes. ECO 1 kept those pins.
     - sign-off frozen check in the release run (run 023)

The fourth revision (release 1.3: a channel budget, grouped records and a
balance on the routed layout) added rows X1 to X3, from the robustness
copies of release 1.2 and the clock figures of its tree.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - X1
     - serious
     - The 0.45 ns routed skew target relied on sizing taps and leaves after routing. On the 15% channel-density build of run 021 that step moved 205 cells and took skew from 0.451 to 0.464 ns, since an early leaf cannot be slowed within the 0.22 ns pin bound.
     - A second pass balances the tree on the first pass's routed leaf arrivals (``make first-pass``, ``CTS_FIRST_PASS``). It predicted routed arrivals to 0.058 ns but took skew only from 0.562 to 0.548 ns, because the earliest leaves are at the slowest step within their slew bound and the latest are at the end of the longest trunk. Not fixed: the flow builds in one pass, and the 0.45 ns target is missed (0.562 ns in run 024, 0.487 ns in run 028 with leaves of about 24 sinks and displaced registers moved to the nearest leaf).
     - run 025 (before and after); clock report of the candidate build and of every robustness copy (runs 026 and 028)
   * - X2
     - serious
     - The 10.5 mW cap leaves room for about 140 record-gate copies, and one gate driving leaves spread over a lane loads about 0.31 pF.
     - Grouping was built (``RECORD_GROUPS``: one strip per record, one gate at its centre) and tried in the arrangements of run 024, versions 1 to 13. Each overflowed the west region or left the post-route ECO unrouted, so the records stay ungrouped with gate copies (743 in run 028). Not fixed: clock area and power stay over their targets (42,069 um2 and 14.37 mW in run 028, with 1.45 mW in the record gates and copies). The clock report now measures every record gate's load against 0.075 pF.
     - run 024 (the arrangements); clock report gate loads (heaviest 0.0138 pF in run 028) and clock cells of the candidate build
   * - X3
     - minor
     - Each lane's 75-bit pool write register feeds two bank pairs whose pins face channels about 0.93 mm apart, so it cannot sit in the channel that its pins face.
     - It is budgeted on the side of its source (west), and its region keeps it there.
     - channel table of the floorplan (``flow/channels.py``) and the placement picture

The outcome of the fourth revision (release 1.3 from the candidate) added
rows Y1 to Y4, from the candidate of run 028.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - Y1
     - serious
     - The worst setup endpoint was a status counter: DROP_WORDS bit 30 at +0.482 ns in the flow and +0.961 ns in sign-off on the candidate, and BLOCKS_SENT at -0.570 ns (pin_x_50nm) and -0.304 ns (pin_y_5nm) in the flow of two copies. The counter's path starts at its own bit 0: its increment chain takes 8.3 ns, and the post-route ECO's design repair, whose slew margin reworked nets within the limit, added 1.9 ns (2.2 ns in pin_x_50nm) with buffers in the chain and an upsized cell legalized 60 um away.
     - Each ECO round repairs setup back to the worst slack it started from, up to 1.0 ns, with the clock cells held (``ECO_SETUP_KEEP``). The chain stays as synthesis builds it, within its clock by 1.6 to 2.4 ns before the ECO; no RTL change is needed. The worst endpoints are now the FIFO count behind the ``axis_tready`` port budget (+1.433 ns), DROP_SAMPLES (+1.99 ns) and the lane's record accumulators (+2.13 ns).
     - worst paths of the sign-off slack check before and after (run 029); sign-off slack check of every robustness copy (run 030)
   * - Y2
     - serious
     - Shift skew was 0.542 ns against 0.487 ns in func: the clk_fab registers came first in shift (2.53 ns), since no step of the tree balanced the divider branches to clk_core on the routed layout.
     - The routed balance in the ECO (``flow/routed_balance.tcl``) treats the single-load drivers of the clk_fab and clk_smp branches and of the scan clock mux's clk_core input as taps and moves their registers into the clk_core window. Shift skew 0.411 ns against func 0.394 ns on the release build.
     - clock report in shift, release build (run 029) and every copy (run 030)
   * - Y3
     - serious
     - The latest clk_core sink (3.07 ns) hung on a west leaf that the estimate balance had made a delay cell, past the routed end of the fastest leaves.
     - The tree stage steps a slowed cell back where its leaves end after the target and stops on any left (``check_balance``). On the routed layout, leaves and taps past the latest sink of the clkbuf_16 leaves take the faster step that brings them back, and ``check_routed_balance`` stops the ECO on any left; ``make balance-check-case`` shows it failing on a late end put 0.3 ns early. The latest sink is now a clkbuf_16 drain leaf at 3.051 ns.
     - clock report's earliest and latest sink with leaf and cell (run 029); the balance check case
   * - Y4
     - minor
     - The earliest clk_core sinks were the field's SRAM clock leaves, 0.10 to 0.15 ns earlier routed than estimated; the tap-level delay that run 025 named was not tried.
     - The routed balance gives early branches their delay at the tap level, delay cells included, within the six levels. It also found that the ECO's clock sizing held clock gate inputs to the register bound, which had sized the record taps up four steps; they now take the tap bound. Skew 0.487 to 0.394 ns; the earliest sink is a west leaf at clkbuf_16 (2.657 ns).
     - clock report, release build (run 029) and every copy (run 030)

The fifth revision added the derivative ``salida_agg64``: the same RTL at 64
channels and six bank pairs, built and signed off beside ``salida_agg``. Its
review added rows Z1 to Z5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - Z1
     - serious, no change
     - The specification fixes eight macros as four bank pairs and 128 blocks, and the repository holds one design, while the derivative has twelve macros and 192 blocks and is built beside ``salida_agg``.
     - No change to the derivative. ``salida_agg`` keeps the specification's pool, function and release and is built and signed off on every run. The derivative is the same RTL, bench, flow and constraints at the 64 channels that the recorder needs and that four bank pairs cannot serve (revision 2). Its own name lets integration tell the views apart.
     - equivalence of ``salida_agg`` with the release 1.3 RTL (``make equiv-1.3``, in CI); the sign-off of ``salida_agg``
   * - Z2
     - serious
     - Lane-local block numbers in the free lists and queues would change the encoding of ``salida_agg``'s registers: the odd lane's blocks, 64 to 127 in release 1.3, would become 0 to 63, and a proof that matches registers fails at the first free-list entry after reset.
     - The numbering of release 1.3 stays: pool block n = lane x 32 x (pairs a lane) + the lane's own number, pair n / 32, rows {n[4:0], word}. At four pairs every register keeps its width, encoding and name; at six, pool blocks are 0 to 191 in 8 bits and an assertion holds that no lane number from 96 to 127 is issued.
     - ``make equiv-1.3`` in CI; the lane number assertion in every bench run of ``salida_agg64``
   * - Z3
     - serious
     - With the read registers in the south-east corner, the unregistered output of a west-column macro in rows 2 and 3 travels 2.8 to 4.0 mm in the half cycle, about 2.4 to 3.4 ns against about 6.3 ns less the macro's access time, which has a typical view only.
     - Each macro's read data is registered beside the macro, in the read channel that its pins face. Only the drain, the output FIFO and the block manager stand in the south-east corner.
     - channel table of the derivative's floorplan; setup of the west macros' output paths in the first pass (run 032)
   * - Z4
     - minor
     - The plan put the extra clock reach at 0.4 ns for registers and 0.8 ns for macro pins, where its own 0.6 ns a millimetre gives 0.18 and 0.46 ns. With 0.9 mm hops the farthest field leaves come at 3.1 to 3.3 ns on the estimate, over the 3.0 ns gate, and moving the field toward the pin saves at most about 0.17 ns.
     - Figures corrected. The clock budget script compares 0.9 mm clkbuf_16 hops, longer hops on the double-width met3 and met4 rule and clkinv_16 stage pairs before the outline is frozen, and the reach budget and level table follow from the best.
     - trunk comparison and reach budget in the specification; clock estimate per region in the first-pass run record (run 032)
   * - Z5
     - minor
     - At 64 channels ``ing_group`` has no out-of-range value, so the out-of-range group logic cannot be reached, its coverage is unreachable and its mutants survive. The WEIGHT registers of channels 56 to 63 exist only at 64 channels.
     - The out-of-range group logic exists only where CHANNELS/8 is below 8. At 64 channels the bench checks that group 7 is served and the out-of-range count stays 0. The interface notes give each level's register ranges.
     - bench runs and coverage of ``salida_agg64``; the level table of the interface notes

The first pass of the derivative (run 032) was reviewed from its run record,
clock report, sign-off figures, floorplan notes and pictures, with no flow run
for it. It signed off, so each row is margin that a copy or a small change
would take away.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - T1
     - serious
     - clk_core skew was 0.567 ns in the clock report and 0.594 ns in the sign-off clock check, 6 ps inside the 0.6 ns limit. The early ends were pair 0's read registers beside the pin and the drain's nearest registers, the late end the west region, which global routing moved 0.3 to 0.4 ns later than the estimate.
     - The west's extracted clock wire carries 20 to 40% more capacitance a micron than the estimate, a third of it coupling, so a west part driver takes three taps. The routed balance steps the field's and drain's drivers ahead of their taps, a record driver takes eight taps, and displaced field registers get a leaf near them. Record hops drive six drivers. On the build of 9e2962f skew was 0.459 ns in the clock report and 0.439 ns in the sign-off clock check; on that of 2c6484e, whose netlist synthesis draws anew, 0.503 and 0.531 ns, with the early end at a drain leaf that the routed balance cannot slow. Builds that differ by two row pieces moved it between 0.401 and 0.536 ns, so the plan's 0.45 ns and the 0.1 ns spare in the sign-off check stay listed.
     - clock report and sign-off clock check of the builds (runs 033, 036) and of every copy (runs 034, 037)
   * - T2
     - serious
     - Worst setup +0.396 ns in sign-off (+0.306 ns in the flow) at the block manager's free count, where release 1.3's copies lost up to 0.58 ns.
     - The count bit went 2.2 mm across the field and back through 16 buffers to the minimum free count, which now stands east with the counters (+1.077 ns in sign-off with that change alone). The build of 9e2962f then had the timestamp's Gray-to-binary conversion as its worst endpoint (+0.449 ns in sign-off), which synthesis maps into a chain with 0.27 ns to spare by its own estimate. Synthesis now builds clk_core for 1.067 ns of setup uncertainty and the timestamp and status registers for 8.0 ns, and the post-route ECO repairs the nets of near-failing paths to a 5% slew margin only. The build of 2c6484e reaches +0.763 ns in sign-off, over the +0.667 ns target.
     - worst-path reports of run 032 and of the candidates (runs 033, 036); sign-off slack check of every copy (runs 034, 037)
   * - T3
     - minor
     - The budget gave registers 3.28 mm of reach while the routed insertion was 3.202 ns against the 3.3 ns plan, so the pending row tracked the budget rather than the insertion.
     - The budget is calibrated on the routed arrivals at the farthest sink of each kind: 4.11 mm for registers and 4.21 mm for macro clock pins at 3.2 ns. The floorplan check holds registers to the level's cell reach of 4.0 mm.
     - calibration on run 032 and on the candidate (run 033); floorplan check; clock report insertion
   * - T4
     - minor
     - ``signoff/pending`` held two plan rows that name no sign-off item.
     - The list is empty. Plan targets that miss are in the README's open items with their figure and run.
     - release run with the release bars (run 035)
   * - T5
     - serious
     - The drain and block manager were packed into the south-east triangle that the 3.4 mm reach left, at 0.9 to 1.19 of adjusted capacity, with the worst setup endpoint and the widest channel edge there.
     - The east rows run to 4.0 mm, within the calibrated reach, where the cells stand at a density of 0.335 against salida_agg's 0.355, the worst gcell at 69% and 77% of its real tracks and the widest channel edge at 56.2%. The top margin over the field keeps a 65 um band of rows to hold the utilization at 45.93% (build of 9e2962f). The build of 2c6484e, whose netlist synthesis draws anew, has 0.337, 77% and 86%, 68.5% and 45.98%, with no gcell over its real tracks (run 036).
     - region report and channel report of the builds and every copy (runs 033, 034, 036, 037); placement and congestion pictures of run 032 and of the build of 2c6484e
