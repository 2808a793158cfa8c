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
- Sign-off's drc at the top counts ``metal1_pin_Offgrid`` markers inside the
  kit's SRAMs in the channel's GDS (10,240 in top-route-13): the kit draws
  some of their Metal1 pin shapes 1 nm off the 5 nm grid
  (``RM_IHPSG13_1P_BLDRV``). The channel's own run, and the top's run for
  its own SRAM banks, leave those macros out as the kit's. The item is a
  tool row in signoff/pending, and ``make offgrid`` stands in for it: every
  shape and placement outside the kit's macros on the grid.

Runs
----

One ``make -j2 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in the working
checkout; the channel's stages up to its timing views had been made there
by ``make rdo_channel-final NUM_THREADS=8`` at commit e8be801, and no input
of them changed after it.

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
