Revision 2.2: two lane resets in a row
======================================

Revision 2.1 freed the shot slots at a lane reset by moving the ended shots'
aborted words to abort records. A second lane reset that came while those
words still waited for the window in flight left its shots in their slots,
and ``shot_ready`` of both tones stayed low until every aborted word had
been taken. Revision 2.2 gives the records a second bank, and lays both
levels out again with three changes to the flow.

Fault
-----

Two minimum-length resets of lane 3 in a row, the first 2 to 5 cycles after
the capture of a window's last sample and the second once the core side had
seen the first release, each tone with a shot running, one armed and three
queued in the top. The second reset's shots (the queued ones that the first
reset had let in) stayed in their slots. The aborted words came out one
tone after the other once the window in flight was decided, and tone 1's
queued shot was loaded in the cycle in which the FIFO hold gave way at half
full. The framed sample after the second release then left the FIFO while
that shot was armed but not yet waiting, and the shot started 40 samples
late.

Mend
----

The shots that a lane reset ends go to one of two record banks, one bank
for each reset, filled in turn; the result unit keeps each bank's abort
time. The slots are freed at once after either reset, so the queued shots
are armed before the lane leaves reset. Words are taken bank by bank, the
older first, tone 0 before tone 1 within a bank. Only when both banks hold
words does a third reset leave its shots in their slots, as every reset did
while words waited in revision 2.1.

Three banks were tried first (commit 517d065). They cover a third reset
while the words of two earlier ones wait, but the channel's cells grew by
14,300 um2, and inside the fixed outline the start rose to 54.5% against
the floorplan rule's 54%. Two banks add 9,300 um2. With the core now
reaching within two sites of the die's east and west edges (core margin
0.96 um instead of 4.80 um), 204 rows start at 54.0%::

   [INFO FLW-0020] cells 575854 um2, SRAMs 198955 um2, core needed 1461904 um2 at 53%, die 1863.84 x 778.68 um, 204 rows, core 1435764 um2, start 54.0%
   PASS utilization            54.0% at the floorplan (575840 um2 cells, 198955 um2 macros, 1435764 um2 region; ties 33653 um2 more), start 53.0% +- 1.0 points, at most 54%

Test
----

``bench-reset-twice`` (``+test=reset_twice``, also an extra bench of the
top's sign-off) runs 64 cases: the first reset 0 to 7 cycles after the
capture of a window's last sample, the frame bit on the first or the second
sample kept after the second release, and lanes at 8.0, 7.2 and 11 ns and at
``clk_core``'s period. On the RTL of commit 84c77c9 it fails::

   BENCH FAIL reset_twice at 14571.720 ns: case 6 (lane 2 at 8.0000 ns, first reset 3 cycles after the capture of sample 1130, second 42.0 ns after the first release, frame on kept sample 1): tone 1's queued shot did not start on the first framed sample 1147 after the second release, no decision by cycle 2026

and it passes on the mended RTL. Its ``-bad`` twin puts commit 84c77c9's
shot control, channel and result unit back. The fault shows in about 5% of
the cases only, since tone 1's shot must be loaded in the very cycle in
which the FIFO reaches half full.

Flow changes
------------

- The 13 lane capture flops are fixed at the floorplan in two columns above
  the lane pins. In channel-route-17 four of them stood 190 um away by the
  FIFO and three had a second hold delay gate, so the channel spread 0.589
  ns at slow and the top 0.74 to 0.89 ns against 0.6 ns.
- Setup margin 0.05 ns in placement, tree and route repair, and 0.25 ns in
  the routed ECO (was 0 and 0.10 ns), since flat timing on the kit's
  Liberty read channel-route-17's worst path at -0.101 ns where sign-off
  read +0.100 ns.
- The top's detailed route runs in sessions (flow/rdo_top/detail_route.sh).
  After the antenna diodes, the diodes' nets are routed again in three
  passes, and a fresh session then routes the nets of any router violation
  with the full search. On a copy of top-route-13's first routed database
  a full search in the same session stalled in one tile of its fourth pass,
  as in top-route-13 (68 minutes); the fresh session routed 21 nets from
  159 violations to none in about three minutes, and two rounds ended with
  no antenna net and no violation in 20 minutes.

Runs
----

One ``make -j2 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in the working
checkout at commit 8e5b49d; the channel's stages up to its timing views had
been made there by ``make rdo_channel-final NUM_THREADS=8`` at commit
e8be801, and no input of them changed after it. The channel's ``signoff run
--release`` ran into a folder of its own once its sign-off had ended::

   SIGNOFF PASS rdo_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: survivor 99 (control): rtl/rdo_channel.sv:375: bit 0 of a constant inverted in 'resume_pending <= 1'b0;', in the logic of resume_pending

channel-route-18 (commit e8be801): synthesis 40 s, placement 3.4 minutes,
tree 4 minutes, global route 6 minutes (setup -0.498 ns at slow, against
-0.830 ns in channel-route-17), detailed route 15 minutes, three ECO rounds
29 minutes. Sign-off::

   SIGNOFF PASS rdo_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=36111 die_area_um2=1.4513e+06 core_area_um2=1.4358e+06 cell_area_um2=7.5814e+05 wire_length_um=3.7398e+06 power_mw=21.807 setup_slack_ns=0.16454 hold_slack_ns=0.05527

The lane capture check on it::

   PASS spread lane slow: 0.097 ns over 13 bits, 4.658 at lane_data[6] to 4.755 at lane_data[11] (limit 0.6 ns)
   lane_capture: 9 passed, 0 failed

===========================  =====================  =====================
channel                      channel-route-17       channel-route-18
===========================  =====================  =====================
cells at the floorplan       566,554 um2 (53.5%)    575,854 um2 (54.0%)
cell area at sign-off        760,330 um2            758,142 um2
setup at slow, sign-off      +0.100 ns              +0.165 ns
hold at fast, sign-off       +0.061 ns              +0.055 ns
wire                         3.74 m                 3.74 m
power                        21.90 mW               21.81 mW
lane capture spread, slow    0.589 ns               0.097 ns
===========================  =====================  =====================

top-route-14 (commit 8e5b49d, on channel-route-18's views, in the same
make): placement 4.8 minutes, tree 40 minutes (setup -0.036 ns at slow in
the flow's estimate), global route 1.4 minutes (+0.037 ns, no overflow).
The detailed route took 16 minutes in all, against 82 in top-route-13::

   [INFO FLW-0084] 24 nets with new diodes rerouted
   [INFO FLW-0085] 26 nets of router violations rerouted
   detail_route: no antenna violation after round 2

The finish stage took 37 minutes. Sign-off, started after the channel's
run had ended::

   PASS  drc          3 of 3 items passed, 1005 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rdo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=9386 die_area_um2=6.9751e+06 cell_area_um2=4.2725e+05 wire_length_um=1.9276e+06 power_mw=104.06 setup_slack_ns=0.054744 hold_slack_ns=0.055324

The drc decks took 17 minutes here against 121 in top-route-13. That run's
10,240 ``metal1_pin_Offgrid`` markers, like its lvs and levels failures,
came from the channel's report folder being empty when the top's run read
it: with no clean run standing for the channel, the top's drc read the
channel's GDS whole, the kit's SRAMs inside it too, whose own Metal1 pin
shapes lie 1 nm off the 5 nm grid.

The own checks on channel-route-18 and top-route-14 (``make -k own-checks
NUM_THREADS=8``, by hand, after the top's run had extracted its parasitics)
pass but for flat timing::

   PASS spread lane0 slow: 0.335 ns over 13 bits, 4.226 at lane_data0[6] to 4.561 at lane_data0[11] (limit 0.6 ns)
   PASS spread lane2 slow: 0.329 ns over 13 bits, 4.236 at lane_data2[6] to 4.565 at lane_data2[9] (limit 0.6 ns)
   PASS clk_core skew shift slow: 0.753 ns from 3.887 at u_command_decoder.queue_entry[189]$_DFF_P_/CLK to 4.639 at u_channel0/u_lane_fifo.storage[99]$_DFF_P_/CLK (limit 0.8 ns)
   FAIL setup clk_core func slow: -0.076 ns worst slack (limit 0), u_command_decoder.header[26]$_DFF_P_/Q to u_shot_scheduler0.g_tone[1].g_slot[2].u_entry_gate.u_cell/GATE
   PASS hold clk_core func fast: 0.010 ns worst slack (limit 0), u_channel2/res_data[9]$_DFF_P_/Q to u_result_merge.g_channel[2].u_input.landing_data[9]$_DFF_P_/D
   flat_timing: 27 passed, 1 failed

Sign-off reads that path at +0.055 ns. On it a ``nor3_2``, which has no
stronger size, drives 0.100 pF into the entry gate's enable in 0.799 ns.
The finish stage's ECO buffers such slow stages, but it looked the net up
by the timer's name, and the database keeps the bus brackets of
``u_shot_scheduler0.g_tone\[1\].g_slot\[2\].u_entry_gate.enable``
escaped, so it found no net and passed the stage by. With the lookup mended,
and the step taking stages from 0.6 ns on paths within 0.25 ns of failing
(were 0.8 and 0.15 ns; the stage read 0.796 ns at the ECO's start), the
finish stage was run again on top-route-14's routed database
(top-route-15)::

   [INFO FLW-0096] _09580_/Y: 0.796 ns into 99.7 fF on a path at 0.033 ns, 3 loads behind a buffer
   [INFO FLW-0096] _09734_/Y: 0.840 ns into 100.7 fF on a path at 0.249 ns, 1 loads behind a buffer
   [INFO FLW-0097] 2 slow stages buffered

The setup worst slack of the flow's own report went from -0.076 ns to
+0.091 ns at slow. Sign-off of top-route-15 (the same command, after the
channel's run) and its ``--release`` run into a folder of their own::

   SIGNOFF PASS rdo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=9386 cell_area_um2=4.273e+05 wire_length_um=1.9276e+06 power_mw=104.06 setup_slack_ns=0.13139 hold_slack_ns=0.055324
   SIGNOFF PASS rdo_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks on channel-route-18 and top-route-15 all pass::

   PASS setup clk_core func slow: 0.002 ns worst slack (limit 0), u_channel0/u_config.read_pointer$_DFFE_PN0P_/Q to u_channel0/u_decision.g_tone[0].copy_n_i_bank[15]$_DFF_P_/D
   PASS hold clk_core func fast: 0.010 ns worst slack (limit 0), u_channel2/res_data[9]$_DFF_P_/Q to u_result_merge.g_channel[2].u_input.landing_data[9]$_DFF_P_/D
   flat_timing: 28 passed, 0 failed
   lane_capture: 36 passed, 0 failed
   clock_report: 24 passed, 0 failed
   scan_shift: 46 passed, 0 failed

The flat setup margin is thin: 0.002 ns on the kit's Liberty, inside the
channel, where sign-off's worst is +0.165 ns.

===========================  =====================  =====================
top                          top-route-13           top-route-15
===========================  =====================  =====================
detailed route               82 minutes             16 minutes
setup at slow, sign-off      +0.130 ns              +0.131 ns
hold at fast, sign-off       +0.041 ns              +0.055 ns
sign-off verdict             FAIL (drc, lvs,        PASS, and --release
                             levels)                PASS
lane capture spread, slow    0.736 to 0.893 ns      0.282 to 0.333 ns
flat setup, kit's Liberty    -0.101 ns              +0.002 ns
wire                         1.918 m                1.928 m
===========================  =====================  =====================

The layout pictures are rdo_channel_routed_r22.png and
rdo_top_routed_r22.png.
