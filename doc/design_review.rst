Tourmalet-RDO design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show, each with a failing case. Findings R1 to R11
come from the first review. S1 to S5 come from a second reading of the plan.
The fixes are in the specification, and the last column names the testbench
run or check that covers each one.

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
     - Products are rounded to 20 bits before the sum. A 32-bit sub-sum then
       holds 4,096 full-scale products, and the weighted sum is two bits
       wider.
     - r1_full_scale
   * - R2
     - A window prefetches context 3, a command loads context 3 mid-window,
       and the window's update then writes the old copy back over the load.
     - high
     - A centroid write also replaces the window's copy and restarts its
       boundary. It waits only while an update of that context lies between
       decision and SRAM write.
     - r2_centroid_load
   * - R3
     - The truncated step ``(alpha * (x - C)) >>> 8`` leaves both centroids
       about 128/alpha LSB low, and the threshold moves (2.86% against 2.29%
       wrong decisions over 400,000 windows in the review's model).
     - medium
     - The step is rounded with an offset whose mean is 128, now the dither
       of S4.
     - model drift test, update_order
   * - R4
     - The throughput figure counted lane samples per eight decisions, which
       is 16 for any block that keeps up with the lanes, even one 10% short
       of eight decisions per 16 core cycles.
     - medium
     - The throughput run drives the lanes at the core clock's period and
       prints ``decisions_per_16_cycles``, held to at least 8 by a locked
       goal. The workload keeps the specified periods for power.
     - throughput, goal ``bench_decisions_per_16_cycles``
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
     - The decoder does not wait for a window or a lane clock. Channels
       buffer table writes, apply them in free table cycles and flag the
       windows that were open.
     - r6_table_write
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
     - Band 180 um and spine 165 um (die 3,305 x 1,504 um), resized by R10
       to 200 um and 120 um (die 3,260 x 1,524 um). Both are recomputed from
       the first synthesis.
     - floorplan rules in CI (utilization of each channel and of the top
       region)
   * - R9
     - The 64x64 macro (784 um) and two 256x32 macros exceed the 1,560 um
       outer edge, and a rotated 256x32 has its Metal4 stripes parallel to
       the Metal5 straps.
     - medium
     - No macro is rotated. The 64x64 and one 256x32 take the outer long
       edge, and the other two stand on the outer 850 um of the band-facing
       edge, with pins facing the logic.
     - floorplan rules in CI (orientation, edge, pin direction), the
       channel's layout picture
   * - R10
     - Next to the spine the band is crossed by 560 to 680 nets, against 545
       Metal3 and Metal5 tracks in 170 um after the usual global-route
       adjustments.
     - medium
     - The band is sized from this cut as well as from the banks (200 um),
       the spine is narrowed to keep the top near 55%, the banks stand in the
       outer halves of the arms, and the buses across the cut are narrowed
       first if the needs conflict.
     - global route of the top with its congestion map in runs/, floorplan
       rules (band and spine sizes)
   * - R11
     - The SRAM Liberty gives 5.23 ns clock to output at slow and input holds
       of 0.97 to 1.05 ns (slow) and 0.36 to 0.41 ns (fast), not the plan's
       0.85 and 0.34 ns, and the 64-bit macros have about 139 driven inputs.
       About 3,400 delay cells follow. No target is missed.
     - low
     - Figures corrected, and the delay cells budgeted in the cell and area
       estimates.
     - hold at both corners in the first full sign-off run, delay cell count
       in runs/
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
     - sign-off timing in shift mode
   * - S3
     - A lane reset clears the write pointer. If the new pointer reaches the
       core side before the reset status, stale entries are popped into a
       window that then completes as usual.
     - medium
     - The synchronized write pointer is delayed one core cycle more than the
       status, and the status blocks pops in the cycle in which it arrives.
     - reset_lane and reset_all, also with ``RDO_SYNC_JITTER`` defined
       (scripts/bench_jitter.sh), which lets each synchronizer take a
       transition one cycle late at random, so the pointer can reach the
       core side before the status
   * - S4
     - With a small alpha the rounded step is 0 until a centroid lags by
       128/alpha LSB, so the centroids stop following a slow drift.
     - medium
     - Dithered rounding, with r from an 8-bit LFSR per tone whose sequence
       has a mean of 128.
     - model drift test, update_order
   * - S5
     - The outcome of a ``SHOT`` to a full queue is not defined, so the
       testbench cannot check it.
     - medium
     - The decoder accepts the command, discards the shot and returns a
       rejected word (reason 1) with the same no-drop guarantee as read-back
       words. The queue holds four shots per tone.
     - r6_table_write

The first review also worked through the lane input window for lanes 1 and 2,
the core clock insertion, the command and result budgets, the north pin
count, the top's share of the IR drop and the logic depth per stage, and found
them to hold.
