Tourmalet-RDO design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show, each with a failing case. Findings R1 to R11
come from the first review. S1 to S5 come from a second reading of the plan.
D1 to D3 come from the review of the plan of revision 2.0, whose outline is
sized at the specified starting utilization. The fix column gives the resolution as
built, or as planned for D1 to D3, and the last column the testbench run,
check or flow run that covers it. A finding that is not fully covered is
marked open, with what is missing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Full 28-bit mixer products summed into 32-bit sub-sums wrap after 64
       full-scale samples, so a 4,096-sample window decides on wrapped sums.
     - high
     - Each mixer product is rounded to 20 bits before the sum. A 32-bit
       sub-sum then holds 4,096 full-scale products, and the weighted sum is
       two bits wider.
     - r1_full_scale, and the model test that its case would wrap without
       the rounding
   * - R2
     - A window prefetches context 3, a command loads context 3 mid-window,
       and the window's update then writes the old copy back over the load.
     - high
     - A centroid write also replaces the window's copy and restarts its
       boundary. It waits only while an update of that context lies between
       decision and SRAM write (cycles 11 to 14 of the window).
     - r2_centroid_load, with loads on both tones of every channel
   * - R3
     - The truncated step ``(alpha * (x - C)) >>> 8`` leaves both centroids
       about 128/alpha LSB low, and the threshold moves (2.86% against 2.29%
       wrong decisions over 400,000 windows in the review's model).
     - medium
     - The step is rounded with the dither of S4, an offset whose mean is
       128.
     - model tests of the mean step and of the centroid mean in noise,
       update_order
   * - R4
     - The throughput figure counted lane samples per eight decisions, which
       is 16 for any block that keeps up with the lanes, even one 10% short
       of eight decisions per 16 core cycles.
     - medium
     - The throughput run drives the lanes at the core clock's period and
       prints ``decisions_per_16_cycles``, held to at least 8 by the locked
       goal ``bench_decisions_per_16_cycles``. The workload keeps the
       specified periods for power.
     - throughput, which gives 8 in the sign-off of channel-route-7 and
       top-route-2
   * - R5
     - With an even occupancy, the read and the write of one cycle need the
       same single-port result bank, so a word is lost or read wrong.
     - medium
     - The read goes ahead, and the merge holds its word for one cycle. A
       held word is not dropped.
     - r5_bank_collision
   * - R6
     - A table write to a tone in a 32.8 ms shot holds ``cmd_ready`` low for
       the whole shot, and indefinitely if the lane clock stops.
     - medium
     - Each channel buffers four table writes and applies each in a free
       table cycle, and it flags the windows that were open (bit 50). A
       stopped lane clock leaves every table cycle free. At 125 MHz a table
       write holds the command stream for at most about nine cycles per
       entry. Lane clocks near ``clk_core``'s period stretch that wait, and
       at ``clk_core``'s own period it lasts until the tone's shots end.
     - r6_table_write, with short stops of every lane clock
   * - R7
     - Samples lost in a lane reset leave the NCO phase wrong, so later
       windows of the same shot decide inverted and drag the centroids.
     - medium
     - A lane reset ends the channel's active and armed shots with one
       aborted word each, counting the windows not run, and makes no update.
       Queued shots start at a frame bit.
     - reset_lane; reset_first, where each kind of reset is followed by a
       window that starts at the first sample after it
   * - R8
     - A 170 x 3,240 um band and a 100 x 662 um spine give the top 0.617 mm2,
       so it starts at 62.6% against the required 55%.
     - high
     - The band and spine were recomputed from the first synthesis and the
       reshaped channel. The band is 203.02 um and the spine 170.08 um in a
       die of 4,169.28 x 1,871.10 um, and the top region starts at 54.0%
       (top-place-2).
     - The channel's floorplan rules run in CI and hold its utilization.
       The top's rules (``make check-floorplan-top``) run among the own
       checks of ``make signoff`` and pass on top-route-4.
   * - R9
     - The 64x64 macro (784 um) and two 256x32 macros exceed the 1,560 um
       outer edge, and a rotated 256x32 has its Metal4 stripes parallel to
       the Metal5 straps.
     - medium
     - No macro is rotated. The 64x64 and one 256x32 take the outer long
       edge, and the other two stand on the outer 850 um of the band-facing
       edge, with pins facing the logic. The channel grew to 1,989.60 um, so
       the outer edge has room to spare.
     - floorplan rules in CI (orientation, edge, 850 um window, pin side),
       the channel's routed layout picture of channel-route-7
   * - R10
     - Next to the spine the band is crossed by 560 to 680 nets, against 545
       Metal3 and Metal5 tracks in 170 um after the usual global-route
       adjustments.
     - medium
     - The band is sized from this cut as well as from the banks. The cut
       counted 550 and 557 nets after placement (top-place-1), so the buses
       keep their full widths in a 203.02 um band, and the banks stand in the
       outer halves of the arms. Metal3 keeps 0.2 of its tracks back, since
       the band's centre overflowed 548 times at 0.5 (top-place-2).
     - The global routes of top-route-2 and top-route-3 have no overflow
       (39 at the spine's foot on top-route-2's first try, before the Metal2
       and Metal4 adjustments). The usage table of top-route-3 is in the top
       closure record, and the top's floorplan rules, which hold the band
       and spine sizes, pass on top-route-4. No congestion picture is kept.
   * - R11
     - The SRAM Liberty gives 5.23 ns clock to output at slow and input holds
       of 0.97 to 1.05 ns (slow) and 0.36 to 0.41 ns (fast), not the plan's
       0.85 and 0.34 ns, and the 64-bit macros have about 139 driven inputs.
       About 3,400 delay cells follow. No target is missed.
     - low
     - Figures corrected, and every macro input driven from a register. Hold
       repair after the tree added 559 buffers in the channel (channel-cts-1)
       and 1,461 in the top (top-cts-9). The counts on the final databases
       were not recorded.
     - hold at both corners in the first full sign-off runs (channel-route-4,
       +0.055 ns, top-route-1, +0.024 ns) and the last ones (channel-route-7,
       +0.054 ns, top-route-2, +0.057 ns)
   * - S1
     - Alpha 128, old S = -1000 and T = +1000, x = +1000. A load of
       S = +1000 and T = -1000 lands just before the decision. The old
       boundary decides triplet, and the update moves the new T to 0,
       although x lies on the new S.
     - high
     - The projection uses the boundary that was complete when it started.
       If a load has replaced that copy by the decision, the decision stands
       and the update is skipped (bit 49 of the decision word).
     - r2_centroid_load
   * - S2
     - Scan capture between lane and core flops is timed in no mode. Func
       treats the paths as asynchronous, and a shift mode with ``scan_en``
       held at 1 times only the shift.
     - medium
     - The shift SDC keeps ``test_mode`` = 1 and leaves ``scan_en`` free.
       The crossings are then timed as ``clk_core`` paths, and their hold is
       repaired at both corners.
     - sign-off in shift mode, hold met at every corner (channel-route-7,
       top-route-2)
   * - S3
     - A lane reset clears the write pointer. If the new pointer reaches the
       core side before the reset status, stale entries are popped into a
       window that then completes as usual.
     - medium
     - The synchronized write pointer is delayed one core cycle more than the
       status, and the status blocks pops in the cycle in which it arrives.
     - reset_race with ``RDO_SYNC_JITTER`` (scripts/bench_jitter.sh,
       outside CI), which fails on each of seeds 1 to 16 with the status guard
       removed
   * - S4
     - With a small alpha the rounded step is 0 until a centroid lags by
       128/alpha LSB, so the centroids stop following a slow drift.
     - medium
     - Dithered rounding, with r from an 8-bit LFSR per tone whose sequence
       has a mean of 128.
     - model drift tests, with fixed rounding shown to lose the drift,
       update_order
   * - S5
     - The outcome of a ``SHOT`` to a full queue is not defined, so the
       testbench cannot check it.
     - medium
     - The decoder accepts the command, discards the shot and returns a
       rejected word (reason 1) with the same no-drop guarantee as read-back
       words. The queue holds four shots per tone.
     - r6_table_write, and latency, where six shots are held and the seventh
       is refused
   * - D1
     - A spine of 152 um leaves about 503 usable vertical tracks at its foot
       with release 1.1's layer settings (519 with Metal4 fully open). The
       pin nets, lane bundles, clock trims and input buffers that come down
       the spine keep their number, and top-route-2 overflowed there at 506
       tracks and cleared at 559.
     - high
     - The spine stays at about 170 um, set by the routing need at its
       foot. The die is then about 3,918 x 1,780 um (6.98 mm2, 2.20:1),
       within the goal.
     - The top's global route of revision 2.0 with no overflow, and its
       congestion map at the spine's foot kept in runs/ (top-route-9 and
       top-route-10: no overflow, 57 of 1,144 tiles full at the foot). The
       floorplan rules check the spine width.
   * - D2
     - The frozen outline of 4,169.28 x 1,871.10 um moves with the new die,
       and so does every figure given to integration: pin positions,
       TopMetal2 straps and the mean ``clk_core`` arrival at the port
       registers.
     - high
     - Revision 2.0 is a derivative with its own outline, fixed and locked
       again as ``die_area_um2`` goals before its floorplan work starts. The
       integration notes are reissued with the new positions and clock
       figures.
     - The locked ``die_area_um2`` goals in the sign-off of both levels,
       and the integration notes and hand-off views reissued from the
       revision's final databases (channel-route-13 and top-route-11, 22
       views read back by make handoff).
   * - D3
     - The channel's size came from the setup's old band (215 um) and spine
       (120 um), while the top uses 223.02 um and 190.08 um with halos, so
       the die would come out 2.22:1 instead of 2.20:1. The plan also gave
       the cut's west and east net counts (550 and 557) as if they were
       layers.
     - low
     - Both levels are sized from one set of outline figures in
       flow/common/outline.tcl: the band of 203.02 um and the spine of
       170.08 um between the channels' 10 um halos, and the aspect of 2.2.
       The wording of the net counts is corrected.
     - The floorplan rules of both levels in CI (aspect, rows, spine and
       band), the top's on its floorplan built from views of the placed
       channel.

The first review also worked through the lane input window for lanes 1 and 2,
the core clock insertion, the command and result budgets, the north pin
count, the top's share of the IR drop and the logic depth per stage, and found
them to hold. As built, the lane window holds with 0.654 ns of hold and
3.181 ns of setup at slow, and core insertion is 4.717 ns against 5.1 ns
(top-route-2 with channel-route-7). The top's IR drop first read 1.994% on
VDD against its 1.0% share (top-route-1), which a change of the top's grid
brought to 0.09% (top-route-2). The review did not look at core skew over
both levels, which is 0.914 ns at slow against 0.8 ns (top-route-2) and
stays open.

The review of revision 2.0 also found sound the channel's core at 52.5 to
53% at the start and about 65% at the end, the SRAMs and pins on both of the
channel's edges, the band's cut at 200 um, the north pins in the spine, both
``die_area_um2`` goals against the derivation, the IR drop (about 1.14 times
that of release 1.1), clock insertion, the lane crossings and the pin order.

The changes made during closure are listed in the specification, section
Closure decisions, with the runs that judged them. They were not reviewed as
findings here.
