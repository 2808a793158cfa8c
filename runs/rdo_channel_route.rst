Channel reshape, clock tree and route
=====================================

We reshaped the channel for the die's 2.2:1 outline. With two channels side
by side plus the spine, and two rows plus the band, W/H = 2.2 at the
channel's 1.615 mm2 gives about 1,968 x 820 um. The floorplan now sets
1,989.60 x 824.04 um (216 rows); the core of 1,616,630 um2 holds the
1,614,612 um2 that synthesis needs at 53% (538,352 um2 of cells grown by 22%,
plus 198,955 um2 of SRAM). Placement met the slow corner at -0.011 ns.

The clock tree needed three fixes before it was whole. CTS-0118 (a dummy
load inverter without layout) stopped the first try, so the tree is built
without dummy loads. The lane tree was missing in the second, because it was
built in the last mode read (shift), so the tree is built with the
functional slow scene. The third hung the SRAMs on leaves 250 to 790 um
away, because leaves were full at 8 sinks, so leaf clusters are now 7. The
tree gives clk_core insertion of 1.63 to 2.29 ns at slow (0.66 ns spread)
and lane_clk 1.67 to 2.03 ns from the pin, with 1,366 clock buffers and 559
hold buffers; after repair setup is -0.184 ns and hold +0.060 ns.

A first global route overflowed 1,588 times in a horizontal band at x = 1,000
to 1,400 um (Metal5 1,177, Metal3 397) with Metal4 at 28%, and the router
kept dropping one clock non-default rule every ten rounds. With the clock
rules taken off and the Metal3 adjustment at 0.3 it routed with no overflow.
On global-route parasitics 559 endpoints then failed, worst -1.72 ns on the
timebase load, which ABC had mapped as a 32-bit ripple chain; the decision
unit's arithmetic, the mixers and the integrators followed. The timebase load
is now added in two halves over two cycles (commit 1d9e787); that RTL is not
in this layout yet. A repair at global route reached -0.68 ns but left a
0.38 pF net after the incremental route, so it was not taken.

We routed in detail anyway, to shake out finishing and sign-off: 15,530
router violations after the first pass, 3,782 after the third (Metal2
spacing, Metal5 shorts), none after 25 minutes; 3.36 m of wire and 68,801
fill cells. A trial sign-off of timing and layout on the final database gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup -0.869 ns at slow (208 endpoints, TNS -38.4 ns); hold +0.050 ns
   * - electrical
     - fail: 172 pins over 300 fF and 47 over the slew limit at slow; scan_in[2] and scan_in[3] without a buffer
   * - antenna
     - fail: 32 nets on Metal4, ratio up to 288
   * - structure, crossings
     - pass with the scan, crossing and constant-output entries now in the configuration
   * - equiv, rtl
     - fail: the layout predates the timebase change
   * - drc, lvs
     - pass: no DRC marker (21 minutes, density not checked) and LVS clean
   * - power, ir
     - fail: the bench did not build without the result bank's macro entry, which the configuration now has

The next round takes the new RTL through the flow, repairs timing at global
route with a wire-length limit, repairs antennas after detailed route, and
fixes the last violations by ECO.

The picture is the final layout of channel-route-10, the channel of the clean
``make signoff`` at 99ae702, as the flow's picture stage writes it
(build/rdo_channel/6_final.png).

.. image:: rdo_channel_routed.png
