Revision 2.0 outline
====================

Release 1.1 sized the channel from its synthesized cells grown by 22% and the
top from its cells grown by 19%, each then put at 53% and 55%. Measured at the
floorplan from the cells after scan replacement and the SRAMs by the
floorplan rules of this revision, the channel started at 46.4% and the top
region at 48.7%, and the die was 2.228:1. Revision 2.0 sizes both levels
without the allowance. The outline was fixed from the floorplan stage alone,
before any placement of the new channel, and every figure below comes from
the floorplan databases of commit 30e7dc2.

Outline figures
---------------

Both levels read one set of figures, so the channel's aspect follows from the
top's real band and spine:

================  ==========  ============================================
figure            value       set by
================  ==========  ============================================
band              203.02 um   routing cut beside the spine, 550 and 557
                              nets on its two sides; 200 um at least
spine             170.08 um   vertical tracks at its foot; 152 um would
                              leave 503 to 519 against the 559 needed
halo              10 um       around each channel at the top
die aspect        2.2         requirements
channel start     53%         requirements
================  ==========  ============================================

Channel
-------

The die is two channels and the spine wide and two channels and the band high.
With B and S the band and spine between the halos and h the halo,
W = 2 (Wc + h) + S and H = 2 (Hc + h) + B at W = 2.2 H give

   Wc = 2.2 Hc + (2.2 (B + 2h) - (S + 2h)) / 2 = 2.2 Hc + 150.28 um.

The core is the die less 4.80 um at each side and one 3.78 um row at the top
and bottom. The netlist after scan replacement holds 551,757 um2 of cells and
the four SRAMs 198,955 um2, so the core needs 1,416,437 um2 at 53%. Solving
for the height and rounding the rows up gives:

=====================  ==========================  ===========================
                       release 1.1                 revision 2.0
=====================  ==========================  ===========================
rows                   216                         204
die                    1,989.60 x 824.04 um        1,863.84 x 778.68 um
die area               1,639,510 um2               1,451,336 um2
core                   1,616,630 um2               1,429,842 um2
start                  46.4%                       52.5%
=====================  ==========================  ===========================

At 203 rows the core would be 1,416,203 um2, 234 um2 short of the need, so
204 rows it is. The floorplan rules read::

   PASS rows                   204 rows of 3.78 um over the core, 204 row positions, expected one of {203, 204}
   PASS aspect                 top die 3917.76 x 1780.38 um from this outline, aspect 2.201, expected 2.20 +- 0.01
   PASS utilization            52.5% at the floorplan (551743 um2 cells, 198955 um2 macros, 1429842 um2 region; ties 31767 um2 more), start 53.0% +- 1.0 points, at most 54%

The tie cells that the flow's tie repair places at every constant input
(31,767 um2) are counted apart. With them the channel would start at 54.7%.

Top
---

The top's die is built around four channels of that outline:
2 x (1,863.84 + 10) + 170.08 = 3,917.76 um wide and
2 x (778.68 + 10) + 203.02 = 1,780.38 um high, 2.201:1 and 6,975,102 um2,
under the 7,000,000 um2 goal. The top region is the band across the die and
the spine above it, 795,383 + 134,139 = 929,522 um2. The top's cells after
scan replacement (294,738 um2) and the two result banks (186,361 um2) fill
51.8% of it, under the requirements' 55%, because the band and the spine are
set by their routing and not by the top's cells. The plan's estimate of 52.4%
took the band as 200 um. The rules read::

   PASS band_and_spine         band 203.02 um (200 to 206), spine 170.08 um (165 to 180)
   PASS aspect                 die 3917.76 x 1780.38 um, aspect 2.201, expected 2.20 +- 0.01
   PASS utilization            51.8% at the floorplan (294738 um2 cells, 186361 um2 macros, 929522 um2 region; ties 27811 um2 more), start 51.8% +- 1.0 points, at most 55%

The top's figures are from its floorplan stage on the new channel abstract,
written by the channel's floorplan stage of the same commit. Release 1.1's
top die was 4,169.28 x 1,871.10 um (7,801,140 um2, 2.228:1) with the same
band and spine, and its region started at 48.7%.

Check of the rule
-----------------

The floorplan rules' test runs the channel's floorplan stage from a copy of
the flow whose sizing grows the cells by the 22% allowance again. It gives
220 rows and a die of 1,996.80 x 839.16 um, and the rules fail::

   FAIL rows                   220 rows of 3.78 um over the core, 220 row positions, expected one of {203, 204}
   FAIL utilization            45.4% at the floorplan (551743 um2 cells, 198955 um2 macros, 1652556 um2 region; ties 31767 um2 more), start 53.0% +- 1.0 points, at most 54%
