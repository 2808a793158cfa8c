Revision 2.1: four RTL faults
=============================

Release 2.0 had four faults in its RTL. They were mended together
(commit 9319c10) and the design was laid out once more from a clean
checkout, in the outline of revision 2.0.

Faults and mends
----------------

- Queued shots after a lane reset. A shot queued in the top needed about
  seven cycles after the lane reset status cleared to become active
  (registered ``shot_ready``, the scheduler's registered ready,
  ``shot_valid``, the load, the promotion), while the FIFO was read from
  the cycle after, so the first framed samples were discarded and the shot
  started a frame later. ``shot_ready`` also waited for every aborted word,
  which can wait for the windows in flight. The lane reset now ends the
  shots that are live when its status arrives and moves their words to
  abort records, so the slots are free at once and the top's queued shots
  are armed during the reset. After the reset the FIFO is held until each
  tone has its shot armed or has held ``shot_ready`` for eight cycles
  without a load (at most until it is half full).
- ``TAIL_WEIGHT`` was read for the I product and again a cycle later for the
  Q product. The Q product now uses the weight held from the I cycle.
  ``SUM_SHIFT``, ``PROJ_SHIFT`` and ``ALPHA`` are read in one cycle per
  window. ``PHASE_INC`` steps the phase at each sample, as the interface
  specification now says.
- ``rdo_sram_64x64`` and ``rdo_sram_256x32`` cleared the registers that drive
  ``A_MEN``, ``A_WEN`` and ``A_REN`` on the asynchronous core reset. They are
  now cleared at the clock edge.
- With ``TONES`` = 1 the decision unit's ``!(&update_writing)`` forbade every
  update write. It now asserts that at most one bit is set.

Tests
-----

Each test fails on the release 2.0 RTL and passes on the mended RTL; its
``-bad`` twin applies a patch that puts the release 2.0 files back
(tests/fault_patches.sh writes the patches).

=====================  ==============================================  =====================================================
make target            fault it shows                                  on the release 2.0 RTL
=====================  ==============================================  =====================================================
bench-reset-queued     queued shots after a long and a minimum-length  tone 0's shot does not start at the first framed
                       lane reset, lane clock running, at 7.2, 8.0,    sample (72) after the long reset of lane 0 at 7.2 ns
                       11 ns and ``clk_core``'s period
bench-register-sweep   a tone register written in every cycle around   3 of 95 trials wrong, all TAIL_WEIGHT (for example
                       a window's early end                            singlet with Pr = -816 where Pr = -2 is due)
bench-sram-enables     SRAM enables only at a rising ``A_CLK`` edge    a centroid RAM's enables fall 6.943 ns after an edge
                       while core resets fall between edges            on seeds 1 to 3
bench-one-tone         ``TONES`` = 1, the latency case with the RTL's  the decision unit's assertion fails at the first
                       assertions on                                   update write
=====================  ==============================================  =====================================================

reset_queued also runs with random synchronizer latency in bench-jitter
(seeds 1 to 16 passed on the mended RTL), and reset_queued and
register_sweep are extra benches of the top's sign-off, so they run on the
netlists too. Every existing run and bench passed on the mended RTL.

Runs
----

Every run below was made by ``make -j2 signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` in one clean checkout under /var/cache, with a copy
of the locked files beside it.

channel-route-14 (commit 9319c10, the mended RTL) was stopped at global
route. The outline figures sized the channel from the mended netlist, which
has about 10,100 um2 more cells (abort records, the held weight, the second
abort time, the settling counts). At 53% that asked for 204.8 rows, and
rounding up gave 205::

   [INFO FLW-0020] cells 561898 um2, SRAMs 198955 um2, core needed 1435571 um2 at 53%, die 1872.00 x 782.46 um, 205 rows, core 1443174 um2, start 52.7%
   FAIL rows                   205 rows of 3.78 um over the core, 205 row positions, expected one of {203, 204}

That die is 1,464,765 um2 for the channel and 7,033,816 um2 for the top,
over both die-area goals (1,460,000 and 7,000,000 um2). The rows are now
rounded down (commit f98174c), which keeps revision 2.0's outline and
starts the channel at 53.2%.

channel-route-15 (a fresh clone of commit f98174c) built the channel to
GDS. Global route had no overflow, and setup after its repair was
-0.223 ns at slow (revision 2.0: -0.267 ns). Detailed routing ended clean
in 28 minutes. The three ECO rounds left -0.359 ns at slow on one path, and
sign-off failed on two checks::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst _51153_/A1 3.565 ns (at most 2.507), _51151_/Y 3.55 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_decision.g_tail[0].u_tail.x_i[13]$_DFF_P_/Q 317.6 fF (at most 300), res_data[52]$_DFF_P_/Q 314.9 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.28907 ns (at least 0), u_config.second_pending$_DFF_PN0_/Q to cfg_rdata[7]$_DFF_P_/D; 1 of 9277 endpoints miss, by 0.2891 ns in all

Three ``o21ai_1`` cells, which have no stronger size, stood far from their
one load (0.239 pF behind ``_51151_``), and five single-strength flops had
grown over 300 fF. The first of those nets is the failing path, where the
``o21ai_1`` took 2.641 ns. The two sizing rounds after the first repair no
electrical limit, and the first round's 260 fF rule came before the loads
grew. The flow's own timer reported the same pins with the same figures.
The top, placed meanwhile on this channel's views (+0.039 ns of setup at
slow), was stopped in its clock tree.

A last scripted stage now takes every driver that the timer reports over
its limit (commit b099423). On a copy of channel-route-15's last database it
sized the five flops, put a ``buf_4`` beside each of the three cells, rerouted
36 nets with no violation and left +0.052 ns of setup and +0.034 ns of hold
in the flow's extraction.

channel-route-16 is the same checkout moved to commit b099423. make redid
the third round as ``6_eco3``, whose database hashes equal to the last
database of channel-route-15, then the new stage, GDS and views::

   [INFO FLW-0081] _51151_/Y (sg13g2_o21ai_1): _18663_ taken over by a buf_4
   [INFO FLW-0080] res_data\[52\]$_DFF_P_: sg13g2_sdfrbpq_1 sized to sg13g2_sdfrbpq_2
   [INFO FLW-0082] 5 drivers sized up, 3 nets buffered
   [INFO FLW-0083] 36 nets rerouted by the fix

Sign-off of channel-route-16 passed 28 checks and failed one::

   FAIL  rtl          4 of 6 items passed, 409 s
         fail registers: 1094 of 4480 registers' next states differ from the RTL: g_tone[0].sample_early, g_tone[0].sample_first, g_tone[0].u_shot_control.active_context[0], ...
         fail macros: 32 of 740 macro inputs differ from the RTL: g_tone[1].u_nco.u_nco_table.u_macro/A_DIN[0], ...
         note: 50 registers of the RTL have no partner: u_result.abort_wait[2], u_decision.boundary_grant[1], ...

.. image:: rdo_channel_routed_r21.png

Setup is +0.139 ns at slow and hold +0.049 ns at fast; electrical, slack,
equiv, gatesim (the bench on both netlists), DRC, LVS, antennas and IR all
passed. The channel is therefore not signed off. Its routing spreads wider
than release 2.0's (picture above, against the record Revision 2.0
closure's), with 3.85 m of wire against 3.44 m, and global route took
80 minutes, most of it in antenna repair.

To find the cause, the rtl check was run on netlists synthesized from
variants of the RTL, each linked into a database without layout:

==================================================  =========
RTL                                                 rtl check
==================================================  =========
as laid out                                         fail
release 2.0 SRAM wrappers                           fail
release 2.0 tail and decision unit                  fail
release 2.0 shot control, channel and result unit   pass
as laid out, without the abort wait counter         pass
as laid out, the counter loaded without             fail
``windows_ended`` (equal whenever it loads)
as laid out, the counter two bits wide               fail
as laid out, the slots' state registers kept         pass
unencoded (``fsm_encoding = "none"``)
==================================================  =========

The new counter ``abort_wait`` of ``rdo_channel_result``, which lets an
aborted word wait for the windows in flight at the reset only, is what the
check cannot pair: its bits are listed with no partner on both sides, and
the registers that it reaches through ``abort_taken`` then read as
different. Without the counter the check passes, but an aborted word then
waits until no window at all is in flight, which back-to-back windows on
both tones could put off without end. Yosys recodes the slots' state
machines (one-hot for tone 1), and with the mends their transitions read
each other's aborted words, and the counter reads both. Kept unencoded, the
state registers pair by name and the check passes. The SAT step of the
failing check found no counterexample (its case file is empty), and the
bench passes on both netlists, so no functional difference has been shown;
neither has the laid-out netlist been proved equal to the RTL, so the item
stays failed for channel-route-16.

Commit 3ea9a5b kept the two state registers unencoded. It changes no
behaviour, but the channel's synthesis then grew by 4,656 um2 of cells
(566,554 um2), the outline figures asked for more than 205 rows even
rounded down, and CI's floorplan rule failed on 205 rows::

   FAIL rows                   205 rows of 3.78 um over the core, 205 row positions, expected one of {203, 204}

The attribute was taken out again (commit 2eda34a), so the RTL on main is
the one that channel-route-16 laid out. The next layout needs a way for the
check to pair the counter that keeps the channel within 204 rows: the
attribute with rows capped by the die-area goal (53.5% at the start, within
the rule's tolerance), or a formulation of the wait that keeps the slots'
transitions apart from the other tone's state.

The top was built on channel-route-16's views in the same make
(top-route-12): setup +0.002 ns and hold +0.051 ns after its clock tree,
global route with no overflow (Metal2 and Metal3 at 41%), and -0.106 ns of
setup at slow after the repair on global-route wires, close to revision
2.0's top on early views. It was stopped in detailed routing when the make
was ended together with another one, and it was not made again, since its
sign-off would read the channel's failed report. The top's RTL and
synthesis netlist are release 2.0's.

channel-route-17 and top-route-13
---------------------------------

Commit f6e0209 keeps the slots' state registers unencoded again and caps
the channel's rows by the die-area goals: the floorplan takes no more rows
than keep the channel's die and the top's die, built from it with the
outline figures, within 1,460,000 and 7,000,000 um2. A fresh clone of that
commit, with a copy of the locked files beside it, ran
``make -j2 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``. The floorplan::

   [INFO FLW-0022] 205 rows give a die of 1464765 um2 and a top of 7033899 um2, over the goals 1460000 and 7000000: one row fewer
   [INFO FLW-0020] cells 566554 um2, SRAMs 198955 um2, core needed 1444355 um2 at 53%, die 1863.84 x 778.68 um, 204 rows, core 1429842 um2, start 53.5%

Before the layout went on, the synthesis netlist of this run was linked
into a database without layout and sign-off's rtl check passed on it (7 of
7 items).

The channel (channel-route-17) took 63 minutes from synthesis to its views
on 8 threads (runtime.txt of the run): global route 11 minutes with no
overflow, setup -0.155 ns at slow after its repair (channel-route-15:
-0.223 ns), detailed route 16 minutes, the three ECO rounds 21 minutes
(-0.450 ns before the first, +0.123 ns after the third in the flow's
extraction), and the fix stage sized two drivers and rerouted 8 nets.
Its sign-off::

   SIGNOFF PASS rdo_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C 0.10048 ns (at least 0), u_config.queue[68]$_DFF_P_/Q to u_decision.g_tone[0].copy_s_q_bank[12]$_DFF_P_/D
   hold/shift/fast_1p32V_m40C 0.061434 ns (at least 0), u_decision.g_tail[0].u_tail.weighted_i[11]$_DFF_P_/Q to u_decision.g_tail[0].u_tail.y_i[11]$_DFF_P_/SCD
   rtl registers 4228 of 4503 registers' next states proved equal to the RTL
   rtl random 0 differences from the RTL in 64 random runs of 20000 cycles

The rest of the rtl check's 4,503 registers rest on its random cycles, as
before the mends. Cell area 760,330 um2, 67.1% of the core at the end,
3.74 m of wire (channel-route-16 3.85 m, release 2.0 3.44 m), IR drop
0.051%, 21.90 mW on the workload, no DRC, LVS, antenna or electrical
violation.

.. image:: rdo_channel_routed_r21_17.png

``signoff run --release`` on the same database failed one check, mutants:
the release counts only the design's own bench, which caught 13 of 20
control mutants (bar 14). Sign-off without --release passed at 14 of 20,
one of them caught by the channel's configuration bench. The survivor that
the own bench could catch made every register write of tone 0 also write
tone 1's registers; the bench's set-up always wrote tone 0 first, so tone
1's own writes hid it. Commit 01823cf makes ``reset_core`` set up tone 1
first before the reset and tone 0 first after it, and the own bench then
catches 14 of 20. A check that the channel's ``cfg_rvalid`` falls with the
core reset would catch one more (``cfg_rvalid`` without its reset), but it
reads the channel's port inside the top, and sign-off's design check refuses
a bench that reaches inside the design, so it was not kept. The other
survivors of the own bench: the FIFO's half-full flag stuck at 0 (caught by
bench-table-hold at a lane as fast as clk_core, outside the requirements'
lane rate), the fixed boundary turn (bench-turn), ``resume_pending`` never
cleared after a lane reset (read from the RTL, not simulated: the FIFO is
then also held in the first seven cycles after a tone's slots fall idle,
giving way at half full, which shifts samples in time but, with no shot
armed, changes no result that a bench compares), the boundary grant
(SBY proof in make formal), and ``second_pending`` without its reset
(bench-core-reset). None of those project benches counts at a release.

The top (top-route-13) was built in the same make on channel-route-17's
views: setup -0.344 ns at slow after its clock tree (the flow's estimate on placement wires), global route with no
overflow and +0.011 ns of setup after repair there. Its detailed route took
82 minutes: the first full route ended clean in 4 minutes with 27 nets over
the antenna rule; after their 38 diodes the second full route spent 68
minutes of one thread in one tile of its fourth pass (peak 10.5 GB) before
it ended with no violation, and two more rounds of diodes left 2 nets over,
which the finish stage's ECO cleared (0 antenna nets, no router violation).
Copies of the first routed database were used to find the stall: the same
second route on 4 threads, with the diodes' nets taken up first, with a
seed for the net order, and with the margin of the global-route antenna
repair at 50 instead of 30 all reached the same fourth pass and stopped
there. Limited to three passes, the reroute left 21 shorts in the band, and
a route of their 20 nets in a fresh session ended clean in minutes. That
form is not in the flow, since the layout was made without it.

The finish stage (34 minutes) left +0.084 ns of setup at slow and +0.030 ns
of hold at fast in the flow's extraction. Sign-off of the top::

   FAIL  drc          3 of 4 items passed, 7293 s
         fail rule/metal1_pin_Offgrid: 10240 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (3487.71, 1691.42) in rdo_top, (3487.71, 1692.02) in rdo_top, (3488.31, 1692.02) in rdo_top and 10237 more
   FAIL  levels       0 of 1 items passed, 0 s
         fail rdo_channel: no run of its own has judged this GDS; see 'signoff help levels'
   lvs: inside/rdo_channel error, nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   figures: synth_cells=9386 die_area_um2=6.9751e+06 cell_area_um2=4.2693e+05 wire_length_um=1.9182e+06 power_mw=16.354 setup_slack_ns=0.1299 hold_slack_ns=0.040814
   SIGNOFF FAIL rdo_top (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

The lvs and levels failures come from the order of runs: the channel's
second sign-off run (at bbdb85b, for the bench change) started eight
minutes before the top's and emptied the channel's report folder, so the
top's run found no channel run that had judged the channel's GDS. A top
run made after the channel's has ended would read it. The DRC markers lie
inside channel 3's area (the north-east copy) and were not traced in this
session; the channel's own DRC found none.

.. image:: rdo_top_routed_r21.png

Own checks on the final databases of both levels, from the checkout at
bbdb85b (make -k own-checks NUM_THREADS=8, started by hand while the top's
sign-off ran its DRC decks)::

   scan_shift: 9 passed, 0 failed
   scan_shift: 46 passed, 0 failed
   clock_report: 15 passed, 0 failed
   clock_report: 24 passed, 0 failed
   PASS clk_core skew shift slow: 0.701 ns from 3.807 at u_command_decoder.queue_entry[245]$_DFF_P_/CLK to 4.508 at u_channel2/u_lane_fifo.storage[54]$_DFF_P_/CLK (limit 0.8 ns)
   lane_capture: 9 passed, 0 failed
   PASS spread lane slow: 0.589 ns over 13 bits, 4.129 at lane_data[11] to 4.717 at lane_data[10] (limit 0.6 ns)
   FAIL spread lane0 slow: 0.793 ns over 13 bits, 3.590 at lane_data0[6] to 4.383 at lane_data0[10] (limit 0.6 ns)
   FAIL spread lane1 slow: 0.837 ns over 13 bits, 3.630 at lane_data1[6] to 4.467 at lane_data1[9] (limit 0.6 ns)
   FAIL spread lane2 slow: 0.893 ns over 13 bits, 3.645 at lane_data2[11] to 4.537 at lane_data2[9] (limit 0.6 ns)
   FAIL spread lane3 slow: 0.736 ns over 13 bits, 3.638 at lane_data3[3] to 4.374 at lane_data3[10] (limit 0.6 ns)
   lane_capture: 32 passed, 4 failed
   FAIL setup clk_core func slow: -0.101 ns worst slack (limit 0), u_channel2/u_config.queue[68]$_DFF_P_/Q to u_channel2/u_decision.g_tone[0].copy_s_q_bank[12]$_DFF_P_/D
   PASS hold clk_core func fast: 0.030 ns worst slack (limit 0), u_result_buffer.u_result_bank1.address_q[4]$_DFF_P_/Q to u_result_buffer.u_result_bank1.u_macro/A_ADDR[4]
   flat_timing: 27 passed, 1 failed
   tm2_spacing: 1 passed, 0 failed
   floorplan check: 0 failed   (each of the four runs of both levels)

The lane spread comes from the channel: in every lane, bits 5, 9 and 10
reach their capture flops about 0.5 ns after the others. Traced on the
channel's final database, those three flops stand beside the pins
(x about 1,838 um, against 1,661 um for bit 4), and hold repair gave each
of their paths a second ``sg13g2_dlygate4sd3_1`` besides the one at the
pin. The channel alone spreads 0.589 ns at slow, and the top's routes add
the rest. The flat setup miss is sign-off's worst path of the channel
(+0.100 ns there), timed on the kit's Liberty, which is 1 to 4% slower a
stage than the flow platform's that sign-off reads. Both need a new channel
layout: the capture flops kept together or one delay gate a bit, and that
path closed with margin for the kit's Liberty.

The top's ``signoff run --release`` was not run: its DRC decks took 121
minutes in the sign-off run, and the session had no room for a second
pass. So the top of revision 2.1 is not signed off. The channel's ``--release`` run at bbdb85b passed 30 checks,
with the own bench's control mutants at 14 of 20.
