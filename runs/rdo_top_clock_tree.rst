Top re-floorplan and clock tree
===============================

With the reshaped channel the top's die is 4,169.28 x 1,871.10 um (7.80 mm2,
2.23:1), with a 203.0 um band, a 170.1 um spine and the southern channels
19.68 um apart. The first placement overflowed 548 times at the band's
centre (x 1,800 to 2,300 um), where the four channels' pin fields, the spine
and the west bank's buses meet: the band was sized on 70% of the Metal3 and
Metal5 tracks, but the routing adjustment left Metal3 only 50%. With the
Metal3 adjustment at 0.3 the placement met setup at +0.101 ns and routed
globally with no overflow; the top region holds 54.0%.

A first tree with one root at the centre put the top's registers at 4.17 to
6.10 ns at slow, and its clock nets were most of the 523 overflows of the
next global route, which we stopped. The tree now cuts the top's sinks into
five zones along the band, each fed from the centre through six buf_16 and
given its own tree, with trims per zone and per channel branch ahead of the
last repeater (a trim after it, at channel 1's 3.07 pF pin, added 2.7 ns).
The top's registers then spread 0.99 ns (1.93 before), and clk_core insertion
over both levels is 4.70 to 5.69 ns at slow, counting the channel's own tree
from its clock-tree report (the channel view has no tree yet). The lane
bundles hold their data within -0.00 to +0.09 ns of their clock, with lane
clock insertion of 2.33 to 2.58 ns.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - hold buffers
   * - one root and a delay line, after repair
     - -0.771 / -68.2
     - +0.044
     - 1,647
   * - five zones with trims, after repair
     - -1.425 / -9.37
     - +0.050
     - 1,461

The worst paths are now the core scan inputs from the west pins to the far
channels (scan_in[14] to u_channel3: one buf_16 drives 0.645 pF and 1.83 ns
of wire). repair_design does not split that net because the channel view has
no limit on its pin; a maximum wire length is the next change. The clock
insertion over both levels still exceeds 5.1 ns and the skew 0.8 ns. Global
and detailed routing of this tree, antenna repair, the finish stage, GDS and
sign-off of the top were not run in this session.
