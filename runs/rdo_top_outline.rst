Top placement and the die outline
=================================

The top synthesized to 8,839 logic cells with 3,770 flops, 1,504 of them in
the four shot schedulers' queues (4 channels x 8 shots x 47 bits). Placed with
the channel's first abstract (1,560 x 1,047 um), it met setup at the slow
corner with +0.356 ns and routed globally with no overflow. The top region
(band and spine) holds 54.0% after placement.

The band and spine were sized as planned:

- cells of 294,214 um2 after scan replacement, grown by 19% to 350,115 um2,
  and the two result banks (186,361 um2) need 975,411 um2 at 55%;
- the routing cut next to the spine, counted on the placed design at 550 nets
  (west) and 557 (east), needs 167 um at 70% of the Metal3 and Metal5 tracks,
  and the 118.78 um bank with its halo and the 48 west pins need about 190 um,
  so the band is 203.02 um after snapping to rows;
- the spine then takes the rest of the region: 276.64 um.

An earlier run with a 199 um spine had 310 overflows where the spine meets
the band; sizing for the 19% growth removed them.

The die came out at 3,416.64 x 2,317.14 um, 1.47:1, because the channel is
taller than planned. The requirement is about 2.2:1. Solving
W = 2 Wc + spine and H = 2 Hc + band for W/H = 2.2 at the channel's
1.615 mm2 gives a channel of about 1,968 x 820 um, so the channel is
reshaped to that and the top re-floorplanned from it.

.. image:: rdo_top_place_1p47.png
