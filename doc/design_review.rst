Knot-TEA design review
======================

Before any design work, the plan was reviewed against the requirements alone
by reviewers who had no part in it. They worked concrete cases through the
plan and reported only faults that they could show. Findings R1 to R12 come
from that review, and cases S1 to S6 from a second reading of the plan.
Findings C1 to C4 come from a later review of two changes to the
architecture, and finding B6 concerns the depth rule of the interface. Findings G1 to G8 come
from a review of the clock gating of release 1.1, against the requirements
and the design specification alone. Findings Q1 to Q4 come from a review of
the 1.2 GHz speed grade and of the bridge's later read sample, against the
requirements and the two specifications alone, which found no fault in the
read sample. Every
case held, and each is fixed in the design specification or the interface
specification. A name with +test= is a run of the testbench knot_tea_tb. The
result column cites the runs listed below the table, and a cover without a
run is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 24 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - With every lane idle, a leaf node queues heartbeat bounds in its output buffer, the node above selects a bound that is never popped, and an event from lane 4 never leaves the root.
     - high
     - A bound is a register beside each buffer and link stage, shown only when no event is buffered and overwritten every cycle.
     - +test=merge_order, every lane idle and then one change. model/merge_messages.m and model/merge_pipeline.m, each with a variant that queues bounds and must fail.
     - merge_order passes (B4). Both models pass, and both bound-queueing variants fail as they must (M1).
   * - R2
     - A one-entry link stage with registered ready accepts only every second cycle, so the root gives 0.5 events per cycle with the older events on one side.
     - high
     - Every node output and link stage is a two-entry buffer with registered ready and its own bound register.
     - +test=workload, lanes 0 to 3 saturated and older than lanes 4 to 7, merge_events_per_cycle at least 0.999. +test=merge_order, the same backlog. model/merge_pipeline.m with a one-entry link variant that must fail.
     - passes, with merge_events_per_cycle 1.0000 (B4). The one-entry link variant fails as it must (M1).
   * - R3
     - Under saturation each freed FIFO slot goes to a DROP event, so no change event survives while the merge rate still reads 1.0.
     - high
     - After a loss the lane drops until half its FIFO is free, then writes one DROP event and resumes. The workload also prints change_events_per_cycle.
     - +test=workload, change events in history and trace. +test=overload, four saturated lanes into a frozen capture with exact DROP accounting.
     - passes, with change_events_per_cycle 0.9405 (B4).
   * - R4
     - The coincidence unit keeps only the newest event per lane, so a one-cycle hit followed by a change without a hit misses a coincidence with another lane.
     - high
     - One time per trigger and lane, taken from the newest non-late CHANGE that hit a qualifier of the trigger. SYNC, DROP and late events update nothing.
     - +test=triggers, a one-cycle pulse on lane 0 and a hit on lane 1 inside the window. The assertion in rtl/knot_tea.sv that each trig pulse follows a non-late CHANGE in the root output register four cycles before.
     - passes (B4).
   * - R5
     - After an odd number of events and silence, the last event waits in the pair packer and never reaches the trace.
     - high
     - A lone event is written as a half pair after 16 core cycles without an event, or at a freeze, in both modes.
     - +test=history, an odd number of events and then silence in stream mode, and an odd capture that freezes on a lone event.
     - passes (B4).
   * - R6
     - A core reset beside a stopped or slow lane clock clears the read pointer alone, and stale FIFO entries are sent again after the reset.
     - high
     - No reset moves a pointer. The read side follows the synchronized write pointer until the lclk side acknowledges a held clear request.
     - +test=core_reset, a 5 ns core reset with lane 3 stopped while holding events and lane 2 at 100 MHz, then no event from before the reset.
     - passes (B4).
   * - R7
     - A lane reset with a steady nonzero bus after an odd number of SYNC_ID writes reports a change of every set bit and a second SYNC event at release.
     - high
     - In reset the capture register keeps loading the bus, the marker toggle copy keeps following, and no event is formed in the three lclk cycles after release.
     - +test=lane_reset, lane 3 reset with a steady bus after an odd number of markers.
     - passes (B4).
   * - R8
     - A disabled, stopped or 50 MHz lane holds the merge bound back, so a saturated 800 MHz neighbour loses about half of its changes.
     - high
     - Disabled, resetting and stopped lanes advertise now − 4. The specification states that depth 14 loses nothing beside enabled lanes at 500 MHz or faster.
     - +test=clock_stop, lane 0 saturated beside a stopped, a disabled and a 500 MHz lane without loss. +test=overload, a 50 MHz lane beside a saturated one with the loss reported.
     - passes (B4). B2 lost changes beside a 500 MHz lane at HB_DELAY 13, above the recommended 6.
   * - R9
     - Clearing the divider counter in reset stops the divided clocks, so their registers never reset and trace_tvalid or cfg_ack can stay high.
     - high
     - Both divider gates are forced open while the synchronized core reset is asserted.
     - +test=core_reset, a 5 ns core reset while trace_tvalid is high, at a cfg_ack. The four-state reset check (make check-reset-x) is a weak cover, because without the fix the first gate edges from an unknown enable still act as clock edges and reset the divided registers.
     - core_reset passes (B4). check-reset-x passes (X1).
   * - R10
     - Gray pointers over 24 codes for a 12-entry FIFO change three bits at the wrap, and a read side sampling mid-change can read stale entries.
     - high
     - For depth D the pointers run through Gray(16 − D) to Gray(15 + D), so every step changes one bit.
     - The assertions write_gray_step and read_gray_step in rtl/lane_fifo.sv, seen to fail on a pointer that skips a code. +test=fifo_wrap, bursts on every lane at unrelated clocks.
     - passes (B4).
   * - R11
     - With the skew budget met, a trig register 55 ps early against the clock's mean arrival fails sign-off's bar of 5% of the period or 30 ps.
     - medium
     - Port registers sit on leaves balanced to the mean, within 30 ps.
     - make report-port-registers, which fails on a port register off its clock's mean by more than 5% of the period or 30 ps, and was seen to fail on a bad input. Sign-off's clocks check.
     - passes. The worst port register lies 12.6 ps from its clock's mean (trig[5]) flat and 3.6 ps in the lane (P1). Both levels pass sign-off's clocks check (S1, S2).
   * - R12
     - Rows in the 10 µm channels between lanes get no tap cells, so a buffer placed there fails the placement check.
     - medium
     - Channels and the gaps beside the centre have no rows and carry routing only.
     - The CI floorplan check (scripts/check_floorplan.tcl) on the placed lane, the placed top's checks, which fail on a row in a channel, and sign-off's placement check.
     - passes (F1, F2, E1, S1, S2, P1).
   * - S1
     - Under full load an event waits about 90 cycles in its FIFO while the bound advances every cycle, so a correctly set lane sends it clamped and late.
     - high
     - While the lane holds an unsent event, its bound stays at or before the oldest one. It advances to now − 5 − HB_DELAY only when the lane holds nothing.
     - +test=workload with no late event at the recommended settings. model/merge_messages.m with a variant that lets the bound pass a held event and must fail.
     - passes (B4). The variant fails as it must (M1).
   * - S2
     - A core reset clears the lane masks on the same clk_core edge while the lclk side still uses them, so the FIFO write decision can go metastable and corrupt the write pointer beyond the reset.
     - high
     - Reopened by finding C2. A core reset clears the whole configuration at once, and writes are taken at once, while the enable towards lclk waits until the lclk side acknowledges the disable (LANE_STATUS.config_ready). Entries that the lclk side writes in the two lclk edges before the disable arrives are discarded by the reset handshake, and the write decision reaches the pointer through a register of its own, which the pointer correction of finding C1 backs. A copy of the settings for the lclk side would close the window but adds 1,097 flip-flops to every lane, beyond the lane's die-area goal. The mean time between failures of that window has not been computed.
     - +test=core_reset, lane 3 stopped keeps config_ready low and takes writes at once. +test=registers. Metastability itself is not visible in simulation and rests on the crossing constraints.
     - passes (B5). The metastability window is open and listed.
   * - S3
     - A change caught in the lclk pipeline by a clock stop arrives after restart clamped to the new bound, updates the coincidence unit with a false time and fires a trigger.
     - high
     - Late events update no coincidence time and fire nothing.
     - +test=clock_stop, clock stops with a change in each lclk pipeline stage. +test=triggers, a late hit on lane 0 and a hit on lane 1 do not fire.
     - passes (B4).
   * - S4
     - With one event every 20 cycles each event becomes a half pair, so the ring holds 1,024 events instead of 2,048.
     - high
     - The packer keeps the lone event and rewrites the same pair as a full pair when the next event comes, unless the drain has already read it.
     - +test=history, 2,100 sparse events in capture mode fill the whole ring.
     - passes (B4).
   * - S5
     - A lane reset on a 50 MHz clock clears the write pointer after the read side has stopped following, so the read side sees 15 stale entries.
     - high
     - The core side latches the lane reset and clears the write side by the held request of the core reset. The write pointer is never reset.
     - +test=lane_reset, every lane reset in mid-traffic with lane 0 at 50 MHz.
     - passes (B4).
   * - S6
     - A SYNC marker that meets a full FIFO is dropped, and a marker and a change at the same lclk edge have no defined order.
     - high
     - The marker is recorded beside the FIFO with its write position and inserted there by the core side. A change decided at the same edge goes first.
     - +test=sync, a marker against full FIFOs on seven saturated lanes, and markers for a disabled, a stopped and a resetting lane.
     - passes (B4).
   * - C1
     - No reset sets the FIFO write pointer. In a four-state run it stays unknown, and a pointer that powers up on one of the four counts that depth 14 never uses (0, 1, 30, 31) relies on a correction that the specification did not state.
     - high
     - The specification states the rule. At every lclk edge a count outside 2 to 29, a Gray copy that disagrees with its count, or an unknown value is set to count 2 and Gray 00011, and the read side follows the corrected pointer before the core reset's follow ends. The RTL already did this.
     - make check-fifo-powerup, six lanes whose pointers start on the unused counts, on a disagreeing Gray copy and unknown, which must send no event, idle or enabled, and exactly their 30 changes after that. make check-fifo-powerup-fault runs it on a lane without the correction.
     - passes, and fails in all six cases on its bad input (K1).
   * - C2
     - A lane register write held through a core reset was acknowledged and ignored while config_ready was 0, for about 160 ns beside a 50 MHz lane and without end beside a stopped one, so the port accepted a transfer while the logic behind it was in reset.
     - high
     - The lane registers take their reset values with the core reset and take writes and read them back from the first access after it. Only the enable towards lclk waits for config_ready. The copy of the lclk-side settings that the finding proposed would add 1,097 flip-flops to every lane and break the lane's die-area goal, so there is none, and case S2 above gives what guards the lclk side instead.
     - +test=core_reset, writes to a stopped lane and a 50 MHz lane in the first accesses after a 5 ns core reset, read back at once, then the 50 MHz lane's first events under the capture mask written then, and a write to a 53 MHz lane after a 20-cycle reset. +test=registers, a lane write and its read-back as the first two accesses after a core reset.
     - both runs fail before the fix (T1) and pass after it (T2).
   * - C3
     - A TRIG_CTRL write that changes qual_mask meets a hit formed under the old mask one stage earlier. The clear and that hit's update meet on one stored time with no stated winner, and fields read in different stages could mix the old qual_mask with the new min_lanes, so a trigger could fire where neither setting would.
     - medium
     - The specification states that the write acts from the event that next enters the hit stage, that every event is judged on one setting as a whole, and that the clear, one edge after the write, wins over the hit of the last event on the old setting. The RTL already did this. The reference model judges an event that may straddle a trigger write on both settings.
     - +test=triggers, writes to two triggers while a hit of lane 0 stands in each stage, and before and after them, for every edge at which the access can act (its pulse from 12 cycles before to 3 after the acknowledge), with a hit of lane 1 just after it and another after the write. Neither setting alone fires, and neither trigger may.
     - passes before and after the C2 fix (T1, T2). It fails on three variants of the coincidence unit, which clear at the write's own edge, clear one edge late, or count with the new min_lanes at once (V1).
   * - C4
     - Stored trigger times change only on a hit, a write or a reset, and the specification did not say how the RTL's two epoch bits expire them, nor what the longest usable window is.
     - low
     - The specification states the expiry. The unit keeps 10 bits of each time with epochs of 256 cycles, drops a time two or three epochs behind the event under test, and drops every time when an event comes 256 or more cycles after the one before. A hit therefore never counts once it is 256 cycles older, and 255 is the longest usable window.
     - +test=triggers, a lone hit of lane 0 and hits of lane 1 one to eight epochs plus 100 cycles later with a window of 255, alone and with lane 2 changing every 100 cycles. None may fire.
     - passes (T1, T2). It fails on variants without the epoch check and without the check of the gap between events (V1).
   * - B6
     - With seven 500 MHz neighbours whose changes fall on one lclk edge, at random intervals averaging 36 cycles (0.19 events per cycle), a saturated 800 MHz lane loses changes, although the depth rule bounded only the average below 0.2 and promised no loss.
     - high
     - The depth rule also bounds bursts. The other lanes may send at most 7 + τ/10 events in every τ cycles. The rate of 0.1 leaves half of the root's spare cycles as headroom, and the burst of 7 is what remains of the fast lane's places at depth 14 after the heartbeat delay of a 500 MHz lane, less two places in reserve, as the design specification derives under FIFO depth and slow lanes.
     - +test=depth_rule, the B6 stimulus, in which every loss must appear in DROP events and counters as the model counts them, then bursts of 7 every 70 cycles and random bursts within the rule, which must lose nothing.
     - passes (T2). Beyond the rule lane 0 lost 150 of 2,277 changes, all reported, and none inside it. Seeds 1 to 8 lost 107 to 180 and none (D1).
   * - G1
     - The clock-gating plan gave the stored trigger times an enable of "a hit" alone, while a stored time must also stop counting after a core reset, a TRIG_CTRL write and expiry. Read so, a hit of lane 0, a core reset and a hit of lane 1 would fire a two-lane trigger.
     - high
     - The plan stated what the RTL does, as in 1.0. The times load only on a hit, and their 64 valid bits stay on the free clock and are cleared by the core reset, the TRIG_CTRL clear and expiry, so a time from before any of these never counts. The top's gates were later dropped (top run 13), so the stored times are on the free clock again.
     - +test=triggers (findings C3 and C4 cases), +test=core_reset, and the four-state reset check on the RTL, which requires trig known after reset.
     - pass on the gated RTL (G9), which still gated the stored times.
   * - G2
     - The plan gave the FIFO slot enable once as write_enable and write_index and once as a 4-bit decode of write_count, which cannot select a slot of a count that runs from 2 to 29, so a write could go to no slot or to the wrong one.
     - medium
     - The enable is write_pending and the slot that the corrected 5-bit count points to (count less 2, modulo 14), the same index that selected the entry in 1.0. The plan says so.
     - +test=fifo_wrap under the one-bit pointer assertion, +test=overload with full FIFOs, +test=lane_reset, and make check-fifo-powerup with its bad input.
     - pass on the gated RTL (G9). check-fifo-powerup passes in the release run (G10).
   * - G3
     - Gated leaves are most of the lane's registers, so the port register rule counts from their mean arrival, and a gated branch 45 ps behind the free ones would put the free cond capture registers 33 ps from the mean. The core reset input also reaches 37 gate enables.
     - medium
     - The tree builder balances gated branches against the free ones, and the stage report prints every port register's offset after the tree and after routing. The lane's core reset input is registered at the lane on the free clock, so every enable is launched from a register.
     - the port register lines of the stage reports, and sign-off's port skew check at both levels
     - lane worst offset 12.6 ps (lclk) and 7.6 ps (clk_core), top 28.5 ps (clk_core) at global routing on the first gated build (G9). Sign-off in the release run (G10).
   * - G4
     - The plan said that no gate opens during a core reset. If the core-side copy of the echo toggle were reset while the synchronized echo stayed high, the held marker record would load a stale record at a core reset beside a stopped lane.
     - medium
     - The core-side copy of the echo follows the synchronized echo every cycle without a reset, as in 1.0, so a core reset alone makes no change and the record loads only when the echo moves. The plan now says so.
     - +test=core_reset beside a stopped lane and +test=sync, markers against resets.
     - pass on the gated RTL (G9).
   * - G5
     - The plan's budget for gate enables covered short decodes, while tail_load depends on the node's 48-bit key compare and a pulse count's enable on its fire register.
     - low
     - The plan named both enables, timed as they stand in func mode. The top's gates were later dropped (top run 13), and neither enable remains.
     - sign-off's setup check in func mode at SS at the top
     - with the gates, the enable of the west long link stage missed setup by 10 ps at global routing (top run 13, build B). Without them, sign-off in the release run (G10).
   * - G6
     - The plan's lane chains held 2,340 and 2,276 flops, 51 fewer than the lane's 4,667.
     - low
     - The chain 1 figure was out of date. The chains hold 2,340 and 2,327 flops, every flop of the lane.
     - make check-scan-lane, which traces each chain and counts its flops, on the final netlist
     - both chains pass with 2,340 and 2,327 flops on the netlist of release 1.0 (G10 repeats it on 1.1).
   * - G7
     - Without the hold multiplexers the block falls to about 161,000 cells as placed, 13% under the requirements' 185,000, and the area reason for having no lclk copy of the lane settings (case S2) changes.
     - low
     - The cell counts by unit are measured again and the planned sizes corrected. No logic is added to reach a size. Case S2 stays open as the README lists it.
     - the cell counts of the release run
     - figures in the design specification under Cell counts and FIFO depth (G10).
   * - G8
     - stage0_word and spare load once for each event, the same rate at which the reader's stages 1 and 2 were said to load, so the rule for which banks are gated looked inconsistent.
     - low
     - None needed. Stages 1 and 2 load at almost every cycle, events or not, because their load condition is a free slot ahead, while stage0_word and spare load only with an event. spare's enable is push, exactly its load condition. The enable rates of the workload show the difference.
     - the enable rates in the power record of the gated build
     - runs/power-02-clock-gating.rst
   * - Q1
     - At the 1.2 GHz grade a lane clock's period in core cycles is 1.2 times its period in ns, so the interface's settings table, given by lclk frequency with *T* in ns, gave a 500 MHz lane COMPENSATION 3 and HB_DELAY 6 where the no-late rule needs 10, and the limits of 11.8 MHz for HB_DELAY's field and 46 MHz for its reset value no longer held.
     - high
     - *T* is the lclk period in core cycles. The table gives the lclk of each *T* at both grades, and the limits are given in core cycles with their frequency at each grade. The testbench already computes both settings from the lane period over the core period.
     - the testbench at the grade's clocks (knot_tea_1g2, lclk at 1.0417 ns by +lclk_period_ns)
     - Q5
   * - Q2
     - The crossings table and the timing risks still gave the Gray timebase 600 ps at the top and 400 ps in the lane. At 0.8333 ns that sum allows a bit 990 ps late while the next change arrives 100 ps after its edge, so a lane can sample Gray(0) after Gray(1) and a stamp steps back.
     - medium
     - Every bound is written as a share of a period from one table: 55% and 40% of the core period, 458.3 and 333.3 ps at the grade, and the flat timing report bounds the spread at each lane's first stage against the grade's period.
     - sign-off of both levels at both grades, and the flat timing report at the grade
     - Q5
   * - Q3
     - The clock-tree plan's 600 ps insertion, 700 ps divided leaves, 100 ps spread and 20 ps of lane pin agreement break the grade's 500, 583.3, 83.3 and 16.7 ps.
     - medium
     - The plan gives the grade's figures beside the 1.0 GHz ones, and the clock tree and arrival spread reports take their limits from the grade.
     - make reports-1g2 (clock trees, crossing spread)
     - Q5
   * - Q4
     - Three of the grade's figures (clk_half 1.6667 ns, lclk 1.0417 ns, trigger budget 458.3 ps) round to the nearest rather than periods down and budgets up, so a 960 MHz lane clock (1.041667 ns) is 0.03 ps shorter than the period that the constraints time.
     - low
     - None in the design. The figures are those of the grade's limits. The specification says so, and gives the lane clock as 960 MHz or slower.
     - none, by reading
     - no run

The results rest on these runs.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Run
     - What was run
     - Commit
     - Outcome
   * - B2
     - the eleven testbench runs in Verilator, with the committed testbench and its own lane settings (HB_DELAY ⌈2T⌉ + 9)
     - 0e695c4
     - 7 of 11 pass. workload, lane_reset, sync and clock_stop fail. workload gives merge_events_per_cycle 0.9976, change_events_per_cycle 0.9386 and trace_events_per_qtr_cycle 2.0000.
   * - B4
     - sign-off's testbench stage, after the lane reader fix
     - 1491c98
     - 22 of 22 items pass. merge_events_per_cycle 1.0000, change_events_per_cycle 0.9405, trace_events_per_qtr_cycle 2.0000.
   * - B5
     - sign-off's testbench stage at both levels, after the fix of finding C2
     - 2c379d0
     - 22 of 22 items pass at the top and 15 of 15 at the lane. merge_events_per_cycle 1.0000, change_events_per_cycle 0.9142, trace_events_per_qtr_cycle 2.0000.
   * - X1
     - make check-reset-x and check-reset-x-fault on the RTL
     - d7a9a8d
     - passes, and fails as it must on its bad input (cfg_ack unknown)
   * - M1
     - make model, both models and their five variants that must fail, as model/README.rst records
     - 06942aa
     - 7 of 7 as expected. merge_messages passes with drops, stops and resets on lane 0 and on lane 2 (1.0 and 1.2 million states), merge_pipeline passes (13,700 states).
   * - F1
     - make lane-check-floorplan on the placed lane
     - lane RTL of 5df53a9
     - passes, and fails on a DEF with a pin moved south and the routing layer raised
   * - F2
     - the checks of make top-place in both modes, with the routed lane's views
     - top RTL of f8dd5b1
     - pass
   * - S1
     - the full sign-off of the routed lane (signoff/tea_lane.toml), as runs/lane-04-reader-fix-signoff.rst records
     - e5e267c
     - SIGNOFF FAIL. 20 checks pass, among them placement, clocks, slack, drc, lvs, the testbench and IR drop. Mutants (23 of 30 caught) and gate-level runs from a random start fail.
   * - S2
     - the full sign-off of the routed top (signoff/knot_tea.toml), with the lane views of the routed lane before the reader fix
     - 4d91a9b
     - SIGNOFF FAIL. slack (setup +85.1 ps, hold +13.6 ps), clocks, electrical, drc, lvs, routing, placement, grid and macros pass. The testbench-based checks failed on the workload, which the reader fix has since closed.
   * - P1
     - make reports on the routed lane and top, on the flow's extractions, with the report scripts of 5326999
     - top 7bbb097
     - every report passes but the IR sum, which has no sign-off IR figures to read yet. Each report fails as it must on its bad input.
   * - E1
     - make lane-early and make top-early, sign-off's early stage on the placed databases
     - lane RTL of 5df53a9, top RTL of f8dd5b1
     - SIGNOFF PARTIAL at both levels, with the placement check passing
   * - T1
     - sign-off's testbench stage at both levels with the twelve runs, on the RTL before the C2 fix
     - 8176a5f
     - 21 of 23 items pass at the top and 14 of 16 in the lane. core_reset and registers fail on the lane writes after a core reset, and triggers and depth_rule pass.
   * - T2
     - make signoff at both levels, with the twelve runs and the C2 fix
     - f8ffe16
     - the testbench passes 23 of 23 items at the top and 16 of 16 in the lane. Mutants: top 27 of 30 and 17 of 20 caught, lane 27 of 30 and 19 of 20. Gate-level runs pass at both levels.
   * - K1
     - make check-fifo-powerup and check-fifo-powerup-fault, before and after the C2 fix
     - 8176a5f, f8ffe16
     - passes, and fails as it must on its bad input
   * - V1
     - +test=triggers in Verilator on five variants of the coincidence unit made by hand and not kept
     - 4a0275c
     - each variant fails the run
   * - D1
     - the depth_rule run on seeds 1 to 8, and a probe variant of it, as the record of testbench run 02 gives
     - 3c4ac03
     - every seed passes. The probe lost changes after single bursts of 9 in three of four seeds and never after bursts of 8.
   * - G9
     - the twelve testbench runs in the simulator, four-state, seed 1, on the gated RTL, and the stage reports of the lane and top layouts of the gated RTL to global routing, as the records of power run 02 and top run 13 give
     - e031db5, 65e7606, 5bce4bb
     - all twelve runs pass at each commit. Port register offsets and setup at global routing as in the rows above.
   * - G10
     - make signoff of release 1.1 from a clean checkout, with the project's checks and reports, then make release
     - 3bba5b3
     - SIGNOFF PASS at both levels (lane 27 checks, top 29), and with the release bars (lane 28, top 30). The project's reports and checks pass but for the four-state netlist check, a listed miss.
   * - Q5
     - make signoff of release 1.3 from a clean checkout: the testbench at the grade's clocks (core 0.8333 ns, lclk 1.0417 ns), sign-off of the lane and the top at both grades, and the project's reports at the grade (make reports-1g2)
     - 1f5e7e7, ebe0177
     - SIGNOFF PASS for the lane and the top at both grades, the testbench 23 of 23 at each. The Gray bounds hold at both levels (sign-off's exception check covers 392 endpoints at the top), the clock trees and the arrival spread pass against the grade's limits, and the flat report at the grade passed once its lane bounds were started at the top's registers (ebe0177, on the release's files).

What each model leaves out is written in model/README.rst.

Two changes to the architecture came after the first review and had a review
of their own, which gave findings C1 to C4. The coincidence unit keeps one
time per trigger and lane instead of one per lane and qualifier, and a
TRIG_CTRL write clears that trigger's times. It gives the same result while
qual_mask is unchanged, at one eighth of the window compares, and
+test=triggers covers it. No reset moves a FIFO pointer, because a cleared
write pointer could step back under the read side and make a false DROP
event. +test=core_reset and +test=lane_reset cover it.

The review also noted two points that need no test. The top may come to
about 21,000 cells rather than 17,000. The first synthesis gave 28,973 to
31,747, as the design specification records under Cell counts and FIFO
depth. The
bound on the Gray timebase must be split between the levels, because neither
level's sign-off sees the sum. It is split by shares of the core period, 55%
at the top and 40% in the lane, as the design specification gives under
Shares of a period.
