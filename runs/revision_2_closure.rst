Revision 2.0 closure
====================

Revision 2.0 builds the frozen RTL of release 1.1 in the outline of the
record Revision 2.0 outline: a channel of 1,863.84 x 778.68 um at 52.5% at
the floorplan and a die of 3,917.76 x 1,780.38 um. Every flow setting other
than the outline is release 1.1's.

Channel
-------

The channel was built once from commit 30e7dc2 (channel-route-12) and judged
at global route before detailed routing. Placement gave the same timing as
release 1.1 (setup +0.002 ns at slow against +0.001 ns) at 58% instead of
51%, and the clock tree brought it to 64%.

Global route had no overflow on any layer, with 58.8% of Metal2's and 58.2%
of Metal3's adjusted tracks in use against 50.7% and 50.0% in release 1.1.
The decision unit's products are the busy place: between y = 130 and 650 um
the tiles of each 100 um column average 86 to 93% of their capacity from
x = 800 to 1,400 um, and 52 to 66% at both ends. The congestion map counts 4,246 of the 23,637 tiles clear
of the SRAMs at 90% or more of their capacity and 774 full, against 3,217 of
27,254 and 438 in release 1.1, and none over. Setup after the repair on
global-route wires was -0.267 ns at slow against -0.265 ns, so detailed
routing was started.

.. image:: rdo_channel_congestion.png

The detailed router needed 35 rounds instead of 8. From the ninth round two
Metal2 spacing violations stayed, and the stubborn-tile rounds cleared them
(17 minutes in all, against 9). The three ECO rounds then ran as in release
1.1. Sign-off of that database gave:

- setup +0.247 ns at slow and hold +0.044 ns at fast (release 1.1: +0.314 and
  +0.057 ns), 64.97% utilization at the end, 21.42 mW on the workload;
- every check passed except two that the run itself explains: goals, since
  the pending rows of the die-area goals were still in place while nothing
  failed under them, and record, since the die and core area moved beyond 2%
  of the figures of release 1.1 in runs/signoff.csv. The rows were removed
  and the records are written by the release run with ``--record``.

A clean checkout of commit 87af66c repeated this channel in its
``make -j2 signoff`` (channel-route-13). Its global-route and final databases
hash equal to channel-route-12's, so the map above is that of the released
channel too.

Top on early views
------------------

While the channel was routed, the top was built on early views (top-early-1,
commit 30e7dc2): the new channel's abstract from its floorplan stage with
release 1.1's Liberty. It answered the question of the spine's foot before
the release run:

- the floorplan rules read the band at 203.02 um, the spine at 170.08 um and
  the top region at 51.8%;
- global route had no overflow on any layer. In a 370 x 200 um area around
  the spine's foot (100 um on each side of the spine and of the band's top
  edge) 389 of 1,144 tiles are at 90% or more of their capacity and 33 are
  full, against 443 of 1,145 and 39 in the same area of release 1.1;
- setup at slow was -0.100 ns after the tree and +0.021 ns after the repair
  on global-route wires (release 1.1: -0.624 and -0.082 ns), since the trunk,
  the lane bundles and the result buses are shorter;
- detailed routing ended with no violation in 14 rounds, as in release 1.1,
  and the finish stage's ECO left no antenna violation and +0.059 ns of setup
  and +0.023 ns of hold in the flow's own extraction.

The early views only stand in for the channel's timing, so these figures
judged the outline and were not signed off.

Release run
-----------

One ``make -j2 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of commit 87af66c built both levels. Two earlier starts of the same
command were stopped during the channel's clock tree, to take in the flat
clock report and then ``--record``. The channel (channel-route-13) gave
SIGNOFF PASS with 28 checks. Its lock check was not applicable, because that
checkout had no copy of the locked files beside it; ``signoff run --release``
on the same database then gave SIGNOFF PASS with all 30 checks, lock and
record included.

The top (top-route-9) routed globally with no overflow. Around the spine's
foot 447 of 1,144 tiles are at 90% or more of their capacity and 57 are
full, against 443 and 39 in release 1.1, so the foot is as busy as before
but not over.

.. image:: rdo_top_spine_congestion.png

Detailed routing ended clean in 14 rounds. Sign-off then failed on one setup
path only, with every other check that ran passing (it was stopped in its
DRC)::

   fail setup/func/slow_1p08V_125C: -0.093123 ns (at least 0), u_command_decoder.header[26]$_DFF_P_/Q to u_command_decoder.g_queue[0].u_entry_gate.u_cell/GATE; 1 of 8489 endpoints miss

The finish stage's ECO had moved that clock gate up its zone's tree::

   u_command_decoder.g_queue\[0\].u_entry_gate.u_cell: registers up to 4.869 ns against a mean of 4.126 ns, clock taken 4 buffers higher

The rule took one buffer for each 0.13 ns of the excess over 0.35 ns, the
delay of a short trim buffer, but the upper buffers of the new outline's
trunk are slower. The gate's clock came to 2.156 ns at slow, against a mean
of 4.126 ns for the top's registers, and its enable path from the command
header (a nor3_2 into 0.16 pF of wire among it) could no longer reach it. The ECO now climbs
one buffer at a time and stops once the clock there is earlier by the
measured excess. On the same routed database it takes the gate two buffers
up, 0.402 ns earlier, which covers the 0.393 ns excess (commit f746c89).

The same checkout was then moved to that commit, which changes only the top's
ECO script, and the same ``make -j2 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``
was run again. The stage records redid the top's finish stage and everything
after it (top-route-10), and nothing of the channel, whose sign-off ran again
on its unchanged databases. This is therefore not one make from a clean
checkout of the release commit. It is a clean checkout of 87af66c for both
levels up to the top's routed database, with the top's finish stage, GDS,
sign-off and the own checks made at f746c89. The finish stage read::

   u_command_decoder.g_queue\[0\].u_entry_gate.u_cell: registers up to 4.869 ns against a mean of 4.126 ns, clock taken 2 buffers higher, 0.402 ns earlier

Both levels gave SIGNOFF PASS (29 checks for the channel, 30 for the top,
levels included), and ``signoff run --release`` gave SIGNOFF PASS at both
levels (30 checks each for the channel and 31 for the top).
The top's worst setup path is now the same gate's enable from a shot
scheduler's tail, +0.108 ns at slow, and hold is +0.048 ns at fast.

Own checks on these databases, from the same make:

- scan shift: 9 of 9 in the channel and 46 of 46 at the top, a pattern
  through every one of the 20 chains;
- clock report, flat across both levels: ``clk_core`` insertion 4.262 ns in
  func and 4.319 ns in shift at slow, skew 0.644 ns and 0.701 ns, the latest
  lane clock sink 2.549 ns (lane 1, a lane FIFO register), all within their
  limits;
- lane capture: 36 of 36, the worst spread 0.388 ns at slow (lane 1);
- TopMetal2 spacing and the floorplan rules of both levels: pass;
- flat timing: 27 of 28, with one failure::

     FAIL setup clk_core func slow: -0.017 ns worst slack (limit 0), u_shot_scheduler1.tail[0]$_DFFE_PN0P_/Q to u_command_decoder.g_queue[0].u_entry_gate.u_cell/GATE

  Hold at fast is +0.026 ns (release 1.1: +0.011 ns), and no timed driver
  is left without parasitics.

``make signoff`` therefore ended in fail. Flat timing reads the kit's
Liberty, 1 to 4% slower a stage than the flow platform's copy that sign-off
reads, so the path that sign-off passes with the worst margin fails there.
On it a nor3_2 (``_05271_``) drives 0.117 pF in 1.0 ns at slow, and no
stronger nor3 exists for sizing. The ECO now puts a buf_8 beside any cell
slower than 0.8 ns into more than 0.08 pF on a path within 0.15 ns of
failing (commit 00b3c20), and the top's finish stage runs again on it
(top-route-11).

Top-route-11
------------

The same checkout, moved to commit 00b3c20, redid the top's finish stage,
its GDS and its sign-off with ``--record``. The channel's databases and
sign-off stand from the run before. The ECO read::

   _05271_/Y: 0.977 ns into 116.8 fF on a path at 0.005 ns, 1 loads behind a buffer
   1 slow stages buffered

Sign-off gave SIGNOFF PASS with 30 checks (levels included): setup
+0.108 ns at slow and hold +0.048 ns at fast, as in top-route-10, since the
one buffer lies on a path that sign-off's Liberty already passed.
``signoff run --release`` on the same database gave SIGNOFF PASS with 31
checks.
The own checks of the top, run on its final database and sign-off's
parasitics:

- flat timing: 28 of 28, func setup +0.012 ns at slow on the same gate's
  enable from the command header, hold +0.026 ns at fast, no timed driver
  without parasitics;
- clock report: 24 of 24, with the figures of top-route-10 (insertion
  4.262 ns in func and 4.319 ns in shift, skew 0.644 and 0.701 ns, all at
  slow);
- lane capture 36 of 36, scan shift 46 of 46, TopMetal2 spacing and the
  top's floorplan rules: pass.

The channel's own checks stand from the run before, on unchanged databases.
The top's own checks and its floorplan rules were started by hand with the
make targets and commands of ``make signoff``, beside the top's sign-off, to
save time. A first make of them with ``NUM_THREADS=4`` began to rebuild the
channel's synthesis, floorplan and global placement under the top's
floorplan rules before it was stopped. The netlist and floorplan it wrote
hash equal to channel-route-12's. The 4-thread global placement, the stage
records and the channel's abstract, which its floorplan stage rewrites, were
put back from channel-route-12's identical build, after which
``make -n all NUM_THREADS=8`` found every stage up to date. The channel's
routed databases, views and GDS were never touched, and the abstract was
back before the top's levels check read it.

Before and after
----------------

The record Release 1.1 against release 2.0, generated from both release
runs' sign-off reports, gives the figures side by side. In short:

- die area 10.6% smaller at the top and 11.5% in the channel, the channel's
  core from 46.4% at the floorplan to 52.5% and from 57.2% to 65.0% at the
  end, the top region from 48.7% to 51.8% at the floorplan and 66.4% at the
  end;
- setup slack down from +0.314 to +0.247 ns in the channel and from +0.195
  to +0.108 ns at the top, hold unchanged at the top and down from +0.057 to
  +0.044 ns in the channel;
- the channel's wire length 0.2% shorter, the top's 3.3% longer, since the
  finish stage's ECO and the channels' input buffers moved;
- sign-off's clock skew at the top 0.648 ns against 0.447 ns, and the port
  skew in shift 0.381 ns against 0.244 ns, both within their limits;
- static IR drop 0.057% in the channel (0.059% before) and 0.169% at the top
  (0.117% before). The plan had expected about 1.14 times; the top's worst
  VDD drop, 2.02 mV at a lane 3 repeater at the north edge, is 1.44 times;
- power on the workload 21.42 mW for a channel and 103.6 mW for the block,
  against 21.06 and 101.3 mW.

What was not done
-----------------

- The release run is one clean checkout for both levels up to the top's
  routed database, with the top's finish stage and what follows redone at
  the two fix commits in that checkout (f746c89, then 00b3c20), not one make
  from a clean checkout of the release commit.
- The channel's own sign-off in the first part of the run had no locked
  files beside the checkout, so its lock check was not applicable there.
  The second part and both ``--release`` runs compared the lock.
- The top's flat setup margin, +0.012 ns at slow on the kit's Liberty, is
  thin. It sits on the command decoder's queue gate, whose clock the ECO
  takes up the tree.
- The slow-stage rule acted once, on the path that it was written for. It
  was not tried on a second design.
- ``make handoff`` and ``make lane-report`` ran on channel-route-13 and
  top-route-11 in the same checkout (22 views read back, 12 lane figures).
