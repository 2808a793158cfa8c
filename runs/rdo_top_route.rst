Top clock tree, route, ECO and sign-off
=======================================

The top was rebuilt from synthesis with timing views of the channel written
after the channel's clock tree (channel-route-3, one view per corner, each in
a session of its own). With the tree inside the views, the zone tree's trims
no longer stand in for the channel's latency, and clk_core insertion over
both levels fell from 4.70 to 5.69 ns to the figures below (slow corner,
from the top's clock balance report on its own extraction):

.. list-table::
   :header-rows: 1

   * - sinks
     - earliest (ns)
     - latest (ns)
     - spread (ns)
   * - top registers and banks (3,772)
     - 2.822
     - 3.720
     - 0.898
   * - channel registers, through the views
     - 3.014
     - 3.455
     - 0.441

A trial route of the earlier tree never ended its global route: with the
tree's wider spacing the router dropped one clock net's rule every 50 rounds.
Without the rule it left 42 overflows on Metal3 and Metal5 where the spine
meets the band (x 1,937 to 1,980 um); with the adjustments at 0.2 and 0.1 it
had none, and so did this run.

Repair on global-route wires split nets longer than 1,400 um (420 of them
across the die) and took setup from -0.465 ns to -0.607 ns while fixing
hold (-0.301 to -0.091 ns). Two runs of the detailed route stopped after
routing: first on the deprecated layer options, then because antenna
diodes found no room in the fill. The stages now save apart, and the
post-route antenna repair takes the fill out first. Detailed routing then
finished with no violation in 16 minutes and no antenna net.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - clock tree, before repair
     - -1.002 / -24.4
     - -1.073
   * - clock tree, after repair
     - -0.773 / -4.20
     - +0.140 (fast +0.029)
   * - global route, after repair
     - -0.607 / -3.16
     - -0.091
   * - routed, own extraction
     - -0.423 / -0.86
     - -0.045 (fast)
   * - first ECO
     - -0.820 / -24.1
     - +0.030
   * - second ECO (sizing only for setup)
     - -0.245 / -0.34
     - +0.031

The first ECO met hold but let repair_design put a buf_1 on a 0.25 pF net
from ``u_command_decoder.first_word[16]`` to the shot schedulers' clock-gate
enables, which the extracted parasitics of the other nets did not show until
the route. The second repairs hold and resizes for setup only.

Sign-off of the top
-------------------

The full sign-off of the top (both modes, three corners, the channel timed
by its final Liberty views) passes lock, design, bench, coverage, mutants,
size, structure, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, corners, parasitics, clocks, sdc, constrained and
exceptions. It fails:

- slack: setup -0.267 ns at slow (11 of 8,480 endpoints) at the result
  merge's clock-gate enables, and output setup -0.617 ns at scan_out[13]
  from u_channel3 in func; hold is met (+0.024 ns at fast);
- electrical: 33 pins over their capacitance limit (worst 752.9 fF at
  place10778/X against 600), 7 channel antenna diodes over slew and 5 clock
  buffers with fanout 16 on the result buffer's entry clocks;
- ir: 1.994% on VDD against the top's 1.0%;
- gatesim: every run fails from at least one random start, as at the
  channel, and the RTL bench fails from those seeds too;
- lvs: an error, since the channel counts as clean only once its own
  sign-off passes.

In the full run the top's DRC gave no result: the channel's own run was being
repeated at that moment, so the deck checked inside the four channels, and
after 100 minutes the kernel killed KLayout's first extra deck for memory
(18.5 GB resident). A DRC run of its own afterwards, with the channel taken
from its own clean DRC, found no marker in 18 minutes (density not checked). The GDS and the database agree. The levels check fails too,
because no passing run of the channel vouches for its GDS.

Our own checks on the final databases: scan shift passes through all 20
chains (46 items); lane capture spreads 0.397 to 0.420 ns at slow, within
0.6 ns; lane clock insertion is 2.71 to 2.97 ns; clk_core insertion is
3.70 ns over both levels, but its skew is 0.954 ns at slow against 0.8 ns
(0.655 ns at typical, 0.475 ns at fast), from the top's command decoder to
channel 3. Flat timing of both levels finds setup -0.639 ns at slow inside
channel 3 and hold -0.017 ns at fast at the res_data[1] output, and
TopMetal2 spacing has no wide line. Two of the checks first counted antenna
diodes as registers and clock sinks; they now skip them, and still fail on
their planted faults.
