Knot-TEA design review
======================

Before any design work, the plan was reviewed against the requirements alone
by reviewers who had no part in it. They worked concrete cases through the
plan and reported only faults that they could show. Findings R1 to R12 come
from that review, and cases S1 to S6 from a second reading of the plan. Every
case held, and each is fixed in the design specification or the interface
specification. A run named +test=NAME is a testbench run, and "planned" marks
a test or script that is not written yet. No result is claimed here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every lane idle, a leaf node queues heartbeat bounds in its output buffer, the node above selects a bound that is never popped, and an event from lane 4 never leaves the root.
     - high
     - A bound is a register beside each buffer and link stage, shown only when no event is buffered and overwritten every cycle.
     - model/merge_messages.m (written), model/merge_pipeline.m (planned), +test=merge_order all lanes idle then one event (planned)
   * - R2
     - A one-entry link stage with registered ready accepts only every second cycle, so the root gives 0.5 events per cycle with the older events on one side.
     - high
     - Every node output and link stage is a two-entry buffer with registered ready and its own bound register.
     - +test=merge_order with lanes 0 to 3 backlogged and older than 4 to 7, +test=workload merge_events_per_cycle at least 0.999 (planned), model/merge_pipeline.m (planned)
   * - R3
     - Under saturation each freed FIFO slot goes to a DROP event, so no change event survives while the merge rate still reads 1.0.
     - high
     - After a loss the lane drops until half its FIFO is free, then writes one DROP event and resumes. The workload also prints change_events_per_cycle.
     - +test=workload, +test=overload, DROP counts against lost changes (planned)
   * - R4
     - The coincidence unit keeps only the newest event per lane, so a one-cycle hit followed by a change without a hit misses a coincidence with another lane.
     - high
     - One time per trigger and lane, taken from the newest non-late CHANGE that hit a qualifier of the trigger. SYNC, DROP and late events update nothing.
     - +test=triggers, a pulse on lane 0 and a hit on lane 1 within the window (planned)
   * - R5
     - After an odd number of events and silence, the last event waits in the pair packer and never reaches the trace.
     - high
     - A lone event is written as a half pair after 16 core cycles without an event, or at a freeze, in both modes.
     - +test=history, an odd event then silence in stream and capture mode (planned)
   * - R6
     - A core reset beside a stopped or slow lane clock clears the read pointer alone, and stale FIFO entries are sent again after the reset.
     - high
     - No pointer is cleared on one side alone. The read side follows the synchronized write pointer until the lclk side acknowledges a held clear request.
     - +test=core_reset beside a stopped lane and as a 5 ns pulse beside a 100 MHz lane (planned)
   * - R7
     - A lane reset with a steady nonzero bus after an odd number of SYNC_ID writes reports a change of every set bit and a second SYNC event at release.
     - high
     - In reset the capture register keeps loading the bus, the marker toggle copy keeps following, and no event is formed in the three lclk cycles after release.
     - +test=lane_reset (planned)
   * - R8
     - A disabled, stopped or 50 MHz lane holds the merge bound back, so a saturated 800 MHz neighbour loses about half of its changes.
     - high
     - Disabled, reset and stopped lanes advertise now. The specification states that depth 12 loses nothing beside lanes at 400 MHz or faster.
     - +test=clock_stop, disabled and stopped lanes and a 500 MHz lane without loss, a 50 MHz lane with reported loss (planned)
   * - R9
     - Clearing the divider counter in reset stops the divided clocks, so their registers never reset and trace_tvalid or cfg_ack can stay high.
     - high
     - Both divider gates are forced open while the synchronized core reset is asserted.
     - four-state reset simulation script (planned), +test=core_reset with trace_tvalid and cfg_ack high (planned)
   * - R10
     - Gray pointers over 24 codes for a 12-entry FIFO change three bits at the wrap, and a read side sampling mid-change can read stale entries.
     - high
     - For depth D the pointers run through Gray(16 − D) to Gray(15 + D), so every step changes one bit.
     - one-bit pointer assertion in the lane RTL, +test=fifo_wrap with unrelated clocks (planned)
   * - R11
     - With the skew budget met, a trig register 55 ps early against the clock's mean arrival fails sign-off's bar of 5% of the period or 30 ps.
     - medium
     - Port registers sit on leaves balanced to the mean, within 30 ps.
     - port register offset report after clock-tree synthesis (planned), sign-off clocks check
   * - R12
     - Rows in the 10 µm channels between lanes get no tap cells, so a buffer placed there fails the placement check.
     - medium
     - Channels and the gaps beside the centre have no rows and carry routing only.
     - CI floorplan check (planned), sign-off placement check
   * - S1
     - Under full load an event waits about 90 cycles in its FIFO while the bound advances every cycle, so a correctly set lane sends it clamped and late.
     - high
     - While the lane holds an unsent event, its bound stays at or before the oldest one. It advances to now − HB_DELAY only when the lane holds nothing, for disabled and stopped lanes too.
     - +test=workload with LATE_COUNT 0 at the recommended settings (planned), model/merge_messages.m (written)
   * - S2
     - A core reset clears the lane masks on the same clk_core edge while the lclk side still uses them, so the FIFO write decision can go metastable and corrupt the write pointer beyond the reset.
     - high
     - A core reset clears the lane enable at once and the rest of the configuration only after lclk acknowledges the disable. LANE_STATUS.config_ready is 0 until then and configuration writes are ignored.
     - +test=core_reset with an enabled busy lane, +test=registers for config_ready and ignored writes (planned). Metastability itself is not visible in simulation and rests on the crossing constraints.
   * - S3
     - A change caught in the lclk pipeline by a clock stop arrives after restart clamped to the new bound, updates the coincidence unit with a false time and fires a trigger.
     - high
     - Late events update no coincidence time and fire nothing.
     - +test=clock_stop with a change in each lclk pipeline stage, +test=triggers late events ignored (planned)
   * - S4
     - With one event every 20 cycles each event becomes a half pair, so the ring holds 1,024 events instead of 2,048.
     - high
     - The packer keeps the lone event and rewrites the same pair as a full pair when the next event comes, unless the drain has already read it.
     - +test=history, sparse events filling 2,048 (planned)
   * - S5
     - A lane reset on a 50 MHz clock clears the write pointer after the read side has stopped following, so the read side sees 15 stale entries.
     - high
     - The core side latches the lane reset and clears the write side by the held request of the core reset, following until the cleared pointer has passed the synchronizer.
     - +test=lane_reset with a reset on a 50 MHz lane (planned)
   * - S6
     - A SYNC marker that meets a full FIFO is dropped, and a marker and a change at the same lclk edge have no defined order.
     - high
     - The marker is recorded beside the FIFO with its write position and inserted there by the core side. A change written at the same edge goes first.
     - +test=sync against a full FIFO and a change at the same edge (planned)

The review also noted two points that need no test. The top may come to
about 21,000 cells rather than 17,000, which the first synthesis settles. The
bound on the Gray timebase must be split between the levels, because neither
level's sign-off sees the sum, and it is split as 600 ps at the top and
400 ps in the lane.
