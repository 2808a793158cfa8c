Channel placement
=================

The first synthesis of ``rdo_channel`` gave 36,904 cells by unit, SRAMs
included, against the estimate of 18,000. Flat, it is 33,278 cells with 4,211
flops and 83 clock gates, 477,000 um2 before scan. The decision unit (5,681
own cells, 5,250 in its shared multipliers and 4,057 in each tail weighting)
and the two mixers (4,275 each) make most of the difference. We kept
``TONES`` = 2 and the function as specified, since neither the estimate nor
the size limit is a reason to cut it, and sized the floorplan from the real
area: 538,000 um2 after scan replacement, 22% for ties, tree and repairs, and
199,000 um2 of SRAM at 53% give 1.615 mm2.

The first placement (ABC delay target 6,000 ps) missed the slow corner by
0.729 ns over 269 endpoints. The paths ran from the configuration read
pointer into the decision unit's copy banks (33 cells), through the decision
unit's operand select into the partial products (40 to 46 cells), through the
mixer's quadrant fold, and from the integrators into the tail weighting.
``repair_timing`` had also strung rebuffer chains on side paths, one of them
52 buffers long (about 6 ns).

We lowered the ABC target to 4,500 ps, since ABC sees no wires, and removed
the rebuffer chains before each repair round. Removing the chains took one
stage from -1.26 to -0.88 ns; the new target took the placed channel to
-0.115 ns for 4% more cells.

.. list-table::
   :header-rows: 1

   * - setting
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - ABC target 6,000 ps
     - -0.729
     - -65.6
     - 269
   * - ABC target 4,500 ps, rebuffer chains removed
     - -0.115
     - -0.49
     - 7

The worst remaining path is ``u_decision.grant_tone`` to
``u_decision.low_i[25]``, 32 cells deep. Scan chains were stitched at
placement: 242 flops on the lane chain and 3 x 1,323 on the core chains, none
ending on a synchronizer's first stage. Hold was not repaired (ideal clocks).

.. image:: rdo_channel_place_1560x1066.png

This outline (1,560 x 1,066 um) made the die 1.47:1, so the channel is
reshaped next (see the top's outline record).
