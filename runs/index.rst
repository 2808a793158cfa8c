Runs
====

One row per run that reached a stage we judged. Slack is at the slow corner
(1.08 V, 125 C) in the functional mode with 5% derates, hold at the fast
corner; before the clock tree both use ideal clocks, so hold is not yet
repaired there. The commit is the one whose scripts and RTL made the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - channel-synth-1
     - rdo_channel
     - 929dc96
     - synthesis
     -
     -
     -
     -
     -
     - 36,904 cells (by unit), 477,000 um2 flat
     - `channel placement`_
   * - channel-place-1
     - rdo_channel
     - 929dc96
     - detailed placement
     - -0.729
     - -65.6
     - -0.615
     - not routed
     -
     - die 1,560 x 1,066 um, 52%
     - `channel placement`_
   * - channel-place-2
     - rdo_channel
     - 929dc96
     - detailed placement
     - -0.115
     - -0.49
     - -0.574
     - not routed
     -
     - die 1,560 x 1,066 um, 51.3%
     - `channel placement`_
   * - top-place-1
     - rdo_top
     - 5b7425c
     - detailed placement, global route
     - +0.356
     - 0
     - -0.438
     - 0
     -
     - die 3,416.64 x 2,317.14 um (1.47:1), top region 54.0%
     - `top placement and the die outline`_

   * - channel-place-3
     - rdo_channel
     - a313058 (RTL 384f676)
     - detailed placement
     - -0.011
     - -0.02
     - -0.659
     - not routed
     -
     - die 1,989.60 x 824.04 um, 51.7%
     - `channel route`_
   * - channel-cts-1
     - rdo_channel
     - a313058 (RTL 384f676)
     - clock tree and repair
     - -0.184
     - -1.28
     - +0.060
     -
     -
     - 712,027 um2 cells, 56.4%
     - `channel route`_
   * - channel-grt-1
     - rdo_channel
     - a313058 (RTL 384f676)
     - global route
     - -1.721
     - -213.4
     - -0.034
     - 0
     -
     - 56%
     - `channel route`_
   * - channel-route-1
     - rdo_channel
     - a313058 (RTL 384f676)
     - detailed route, finish, GDS
     - -0.869 (sign-off)
     - -38.4
     - +0.050 (sign-off)
     - 0
     - 0 router violations
     - 712,690 um2 cells
     - `channel route`_
   * - top-place-2
     - rdo_top
     - a313058
     - detailed placement, global route
     - +0.101
     - 0
     - -0.091
     - 0
     -
     - die 4,169.28 x 1,871.10 um (2.23:1), top region 54.0%
     - `top clock tree`_
   * - top-cts-9
     - rdo_top
     - a313058
     - clock tree and repair
     - -1.425
     - -9.37
     - +0.050
     - not run
     -
     - 422,044 um2 cells
     - `top clock tree`_
   * - channel-route-2
     - rdo_channel
     - e6110d6 (RTL 1d9e787)
     - global route with repair; stopped after detailed route
     - -2.587 (global route)
     - -504.5
     - +0.051
     - 0
     -
     - die 1,989.60 x 824.04 um
     - `channel closure`_
   * - channel-route-3
     - rdo_channel
     - a409a2b
     - detailed route, extraction, ECO (its route stopped)
     - -0.594 (extracted)
     - -37.8
     - +0.023
     - 0
     - 0 router violations
     - die 1,997.76 x 827.82 um
     - `channel closure`_
   * - channel-route-4
     - rdo_channel
     - bcb55ab, ECO from c0c6281
     - GDS, full sign-off
     - -0.383 (sign-off)
     - -8.44
     - +0.055 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - die 2,006.40 x 831.60 um, 57.0%; not used by the top
     - `channel closure`_
   * - channel-route-5
     - rdo_channel
     - db3cd3a
     - GDS, full sign-off
     - -0.455 (sign-off)
     - -17.6
     - +0.017 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - die 1,989.60 x 824.04 um, 58.0%
     - `channel closure`_
   * - top-route-1
     - rdo_top
     - 6f79d7f (channel views of channel-route-3 to the tree, of channel-route-5 at sign-off)
     - clock tree, global and detailed route, ECO, GDS, full sign-off
     - -0.267 (sign-off)
     - -1.18
     - +0.024 (sign-off)
     - 0
     - 0 (sign-off DRC run of its own)
     - 422,409 um2 cells, top region 54%
     - `top route`_

   * - top-closure-1
     - rdo_top
     - b3038d1 with the changes of the top closure record
     - clock tree, global route
     - -0.999
     - -22.8
     - -0.070 (slow -0.059)
     - 0
     - not routed
     - 418,009 um2 cells after the tree, die 4,171.20 x 1,871.10 um
     - `top closure`_

   * - channel-place-4
     - rdo_channel
     - cc97a76
     - detailed placement, clock tree (stopped for the select change)
     - -0.756 (placement)
     - -24.3
     - -0.622 (before hold repair)
     - not routed
     -
     - die 1,989.60 x 824.04 um
     - `channel closure`_
   * - channel-route-6
     - rdo_channel
     - cb1570c, route 4428adb, ECO 4d169f7
     - GDS, full sign-off
     - -0.152 (sign-off)
     - -0.97
     - +0.025 (sign-off)
     - 0 (331 overflows at 0.3 on Metal3, first try)
     - 0 (sign-off DRC)
     - 765,996 um2 cells, 59.7%
     - `channel closure`_
   * - channel-route-7
     - rdo_channel
     - c26de09 to a89a91e (three ECO rounds)
     - GDS, full sign-off
     - -0.065 (sign-off)
     - -0.13
     - +0.054 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 761,841 um2 cells, 59.4%
     - `channel closure`_
   * - channel-eco-1
     - rdo_channel
     - c7f7bfb, a fourth full ECO round on channel-route-7
     - ECO (set aside)
     - -0.334 (flow)
     - -1.98 (flow)
     - -0.218 (flow)
     -
     -
     -
     - `channel closure`_
   * - channel-eco-2
     - rdo_channel
     - 41fd659, a sizing ECO round on channel-route-7
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.030 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 762,120 um2 cells
     - `channel closure`_
   * - top-route-2
     - rdo_top
     - 676c1bd (channel views of channel-route-6), sign-off at e8c849a on channel-route-7
     - clock tree, global and detailed route, ECO, GDS, full sign-off
     - +0.162 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0 (39 overflows at the spine's foot, first try)
     - 0 (sign-off DRC)
     - 433,039 um2 cells
     - `top closure`_
   * - top-route-3
     - rdo_top
     - 50ce855 to 47c756a, on channel-eco-2's views
     - synthesis to GDS, full sign-off
     - +0.147 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 429,144 um2 cells
     - `top closure`_
   * - top-route-4
     - rdo_top
     - c68e6ef, top-route-3's route with the leaf-driver ECO
     - ECO, GDS, full sign-off
     - +0.086 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - see the record
     -
     - `top closure`_
   * - channel-route-8
     - rdo_channel
     - c68e6ef (stage records of ac712d8 and later), from a clean checkout by make -j2 signoff
     - synthesis to GDS, three ECO rounds, full sign-off (SIGNOFF FAIL)
     - -0.206 (sign-off)
     - -0.64
     - +0.054 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 762,620 um2 cells
     - `channel closure`_
   * - top-route-5
     - rdo_top
     - c68e6ef, on channel-route-8's views, from a clean checkout by make -j2 signoff
     - synthesis to GDS, ECO, full sign-off (SIGNOFF FAIL: levels, record)
     - +0.098 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 430,640 um2 cells
     - `top closure`_
   * - channel-route-9
     - rdo_channel
     - 3a95b24, from a clean checkout by make -j2 signoff (stopped after the channel's sign-off)
     - synthesis to GDS, three ECO rounds, full sign-off (SIGNOFF FAIL: rtl, record)
     - +0.218 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 724,686 um2 cells
     - `channel closure`_
   * - channel-route-10
     - rdo_channel
     - 99ae702, from a clean checkout by make -j2 signoff
     - synthesis to GDS, three ECO rounds, full sign-off (SIGNOFF PASS, 29 checks)
     - +0.314 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 726,404 um2 cells
     - `channel closure`_
   * - top-route-6
     - rdo_top
     - 99ae702, on channel-route-10's views, from a clean checkout by make -j2 signoff
     - synthesis to GDS, ECO, full sign-off (SIGNOFF FAIL: antenna, clocks)
     - +0.184 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 429,690 um2 cells
     - `top closure`_
   * - top-route-7
     - rdo_top
     - 0c47c87, top-route-6's routed database through the finish stage with the gated-branch and antenna-sink steps
     - ECO, GDS, full sign-off (SIGNOFF PASS, 30 checks)
     - +0.195 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 429,784 um2 cells
     - `top closure`_

   * - channel-route-11
     - rdo_channel
     - 02f9600, from a clean checkout by make -j2 signoff
     - synthesis to GDS, three ECO rounds, full sign-off (SIGNOFF PASS, 29 checks; --release PASS)
     - +0.314 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 726,404 um2 cells
     - `top closure`_, `release 1.1`_
   * - top-route-8
     - rdo_top
     - 02f9600, on channel-route-11's views, from a clean checkout by make -j2 signoff
     - synthesis to GDS, ECO, full sign-off (SIGNOFF PASS, 30 checks; --release PASS), own checks
     - +0.195 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 429,784 um2 cells
     - `top closure`_, `release 1.1`_
   * - channel-route-12
     - rdo_channel
     - 30e7dc2, revision 2.0 outline
     - synthesis to GDS, three ECO rounds, full sign-off (SIGNOFF FAIL: goals on a stale pending row, record on the moved die and core area)
     - +0.247 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 729,988 um2 cells, 52.5% at the start, 65.0% at the end
     - `revision 2.0 closure`_
   * - top-early-1
     - rdo_top
     - 30e7dc2, revision 2.0 outline, on channel-route-12's floorplan abstract and release 1.1's channel Liberty
     - synthesis to the finish stage, no sign-off
     - +0.059 (flow)
     - 0
     - +0.023 (flow)
     - 0
     - 0 (router)
     - top region 51.8% at the start
     - `revision 2.0 closure`_
   * - channel-route-13
     - rdo_channel
     - 87af66c, from a clean checkout by make -j2 signoff with --record
     - synthesis to GDS, three ECO rounds, full sign-off (SIGNOFF PASS, 28 checks, lock not compared; --release PASS, 30 checks)
     - +0.247 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 729,988 um2 cells, databases equal to channel-route-12's
     - `revision 2.0 closure`_, `release 2.0`_
   * - top-route-9
     - rdo_top
     - 87af66c, on channel-route-13's views, from a clean checkout by make -j2 signoff with --record
     - synthesis to GDS, ECO, sign-off stopped in its DRC (SIGNOFF FAIL on slack: -0.093 ns at one clock-gate enable; every other check that ran passed)
     - -0.093 (sign-off)
     - -0.093
     - passed (figure not kept, the run was stopped)
     - 0 (global route 0, spine's foot 57 of 1,144 tiles full)
     - 0 (router)
     - top region 51.8% at the start
     - `revision 2.0 closure`_
   * - top-route-10
     - rdo_top
     - f746c89, top-route-9's checkout moved to the ECO fix; make -j2 signoff with --record redid the finish stage and everything after it
     - ECO, GDS, full sign-off (SIGNOFF PASS, 30 checks; --release PASS, 31 checks), own checks (flat timing FAIL: -0.017 ns)
     - +0.108 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 431,052 um2 cells, top region 51.8% at the start and 66.4% at the end
     - `revision 2.0 closure`_, `release 2.0`_
   * - top-route-11
     - rdo_top
     - 00b3c20, the same checkout moved to the slow-stage fix; make redid the finish stage and the GDS, then sign-off with --record and the own checks
     - ECO, GDS, full sign-off (SIGNOFF PASS, 30 checks; --release PASS, 31 checks), own checks all passing
     - +0.108 (sign-off), +0.012 (flat, kit Liberty)
     - 0
     - +0.048 (sign-off), +0.026 (flat)
     - 0
     - 0 (sign-off DRC)
     - 431,078 um2 cells, top region 66.4% at the end
     - `revision 2.0 closure`_, `release 2.0`_
   * - channel-route-14
     - rdo_channel
     - 9319c10, the mended RTL, from a clean checkout by make -j2 signoff with --record
     - stopped in global route: the floorplan took 205 rows (1,872.00 x 782.46 um, over the die-area goal) and failed the rows rule
     -
     -
     -
     -
     -
     - 561,898 um2 cells after scan replacement, 52.7% at the floorplan
     - `revision 2.1`_
   * - channel-route-15
     - rdo_channel
     - f98174c (rows rounded down), from a fresh clean checkout by make -j2 signoff with --record
     - synthesis to GDS, three ECO rounds, sign-off stopped in its last checks (electrical and slack FAIL, rtl FAIL)
     - -0.289 (sign-off), -0.223 after repair at global route
     - -0.289
     - +0.033 (flow, fast)
     - 0
     - 0 (router)
     - 53.2% at the floorplan, 67% at the end
     - `revision 2.1`_
   * - top-route-12-trial
     - rdo_top
     - f98174c, on channel-route-15's views, in the same make
     - placement, then stopped in the clock tree when channel-route-15 failed sign-off
     - +0.039 (placement)
     - 0
     - -0.454 (placement, before hold repair)
     -
     -
     - synthesis netlist unchanged from release 2.0
     - `revision 2.1`_
   * - channel-route-16
     - rdo_channel
     - b099423, channel-route-15's checkout moved to the fix stage; make redid the third ECO round, the fix stage, GDS and views
     - fix stage, GDS, full sign-off (SIGNOFF FAIL: rtl; 28 checks pass)
     - +0.139 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 756,739 um2 cells, 66.8% at the end
     - `revision 2.1`_
   * - top-route-12
     - rdo_top
     - b099423, on channel-route-16's views, in the same make
     - floorplan to global route; stopped in detailed routing, when the make was ended with another one
     - +0.002 after the tree, -0.106 after repair at global route
     - -0.200
     - +0.051 after the tree (fast)
     - 0
     -
     - synthesis netlist unchanged from release 2.0
     - `revision 2.1`_
   * - channel-route-17
     - rdo_channel
     - f6e0209 (state registers unencoded, rows capped by the die-area goals), from a fresh clean checkout by make -j2 signoff with --record
     - synthesis to GDS, full sign-off (SIGNOFF PASS, 29 checks); --release FAIL on the own bench's control mutants (13 of 20), mended in the bench at 01823cf
     - +0.100 (sign-off), -0.155 after repair at global route
     - 0
     - +0.061 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 53.5% at the floorplan, 760,330 um2 cells, 67.1% at the end
     - `revision 2.1`_
   * - top-route-13
     - rdo_top
     - f6e0209, on channel-route-17's views, in the same make; sign-off and own checks at bbdb85b
     - floorplan to GDS (detailed route 82 minutes, 68 of them in one tile after the antenna diodes); sign-off FAIL (27 checks pass; drc: metal1_pin_Offgrid, lvs and levels: the channel's report was being rewritten); own checks FAIL: lane capture spread 0.736 to 0.893 ns at slow, flat setup -0.101 ns
     - +0.130 (sign-off), +0.011 after repair at global route
     - 0
     - +0.041 (sign-off)
     - 0
     - 10,240 (sign-off DRC, metal1_pin_Offgrid)
     - synthesis netlist unchanged from release 2.0
     - `revision 2.1`_
   * - channel-route-18
     - rdo_channel
     - e8be801 (two record banks, capture flops fixed by the lane pins, setup margins 0.05 and 0.25 ns), by make rdo_channel-final in the working checkout; sign-off in make -j2 signoff at 8e5b49d with --record
     - synthesis to GDS, full sign-off (SIGNOFF PASS, 29 checks); --release PASS (30 checks, control mutants 14 of 20)
     - +0.165 (sign-off), -0.498 at global route before repair
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 54.0% at the floorplan, 758,142 um2 cells
     - `revision 2.2`_
   * - top-route-14
     - rdo_top
     - 8e5b49d, on channel-route-18's views, in the same make
     - floorplan to GDS (detailed route 16 minutes in sessions); sign-off PASS (30 checks); own checks pass but flat timing (setup -0.076 ns at slow on the kit's Liberty)
     - +0.055 (sign-off), +0.037 after repair at global route
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 427,246 um2 cells
     - `revision 2.2`_
   * - top-route-15
     - rdo_top
     - 5b2007a (slow-stage buffers found by escaped net names), finish stage run again on top-route-14's routed database
     - finish and GDS; sign-off PASS (30 checks), --release PASS (31 checks); every own check passes (flat setup +0.002 ns at slow)
     - +0.131 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 427,298 um2 cells
     - `revision 2.2`_

Revision 2.3 (commit ``c470735``) changes only the one-tone build, and its
two-tone netlists equal revision 2.2's, so channel-route-18 and top-route-15
stand for it. Both were signed off again at that commit, with
``--release``, and every own check passed again. A clean ``make -j2
signoff`` of commit ``412a9e4`` rebuilt both databases byte for byte and
passed (`revision 2.3`_).

Release 2.0 (tag ``release-2.0``, commit ``00b3c20``) is signed off by
channel-route-13 and top-route-11. Its comparison with release 1.1 is in `release 1.1 against release 2.0`_.

Release 1.1 (tag ``release-1.1``, commit ``4ca5c78``) was signed off by
channel-route-11 and top-route-8. Its figures, its changes from release 1.0
and what was open at release are kept in `release 1.1`_.

.. _channel placement: rdo_channel_placement.rst
.. _top placement and the die outline: rdo_top_outline.rst
.. _channel route: rdo_channel_route.rst
.. _top clock tree: rdo_top_clock_tree.rst
.. _channel closure: rdo_channel_closure.rst
.. _top route: rdo_top_route.rst
.. _top closure: rdo_top_closure.rst
.. _release 1.1: release_1_1.rst
.. _revision 2.0 outline: revision_2_outline.rst
.. _revision 2.0 closure: revision_2_closure.rst
.. _release 2.0: revision_2_closure.rst
.. _release 1.1 against release 2.0: release_compare.rst
.. _revision 2.2: revision_2_2.rst
.. _revision 2.3: revision_2_3.rst
.. _revision 2.1: revision_2_1.rst
