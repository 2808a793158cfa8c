Channel closure: repair on routed wires, operand selects and adder maps
=======================================================================

The first routed channel (channel-route-1) missed setup by 0.869 ns at
sign-off, with 172 pins over the slow corner's 300 fF and most of its 208
failing endpoints on those nets, because it had been repaired only on
placement estimates. Three runs followed, each taking the fixes that the one
before called for.

channel-route-2 (flow e6110d6, RTL 1d9e787)
-------------------------------------------

Global route is now followed by electrical and timing repair on its wires,
and the finish stage repairs again on extracted wires with only new and
resized cells moving. Placement met -0.213 ns and the tree -0.655 ns. At
global route the worst path ran from ``grant_tone`` through five buf_16 and
a three-level operand multiplexer into the shared products (-1.21 ns), and
after repair a timing-repaired net was left on an o21ai_1 at 170 fF with a
2.5 ns slew::

    u_config.read_pointer  ->  u_decision.g_tone[0].copy_n_q_bank[11]   -2.587
      _39026_/Y (sg13g2_o21ai_1)   fanout 6   0.170 pF   slew 2.530   delay 2.008

Fixes (a409a2b): the decision unit's operand selects are registered one-hot
from the same terms as the grant, so the multiplexer is a flat AND-OR with
the same behaviour in every cycle (the bench passes); electrical repair now
follows timing repair at the tree and at global route. The run stopped after
detailed routing on a Tcl error in its stage script and was not repeated.

channel-route-3 (a409a2b)
-------------------------

Placement -0.075 ns, tree -0.406 ns. At global route (-1.113 ns before
repair) the two worst groups were logic depth:

- the timebase copy's 32-bit count, which the stock carry map had made a
  ripple of 30 gates (``timebase[2]`` to ``timebase[31]``, -1.113 ns), and
- the shared 17 x 9 products, 40 gates deep (-1.07 ns).

Repair took global route to -0.973 ns, and extraction after detailed
routing read -0.594 ns. The ECO on the routed database then reached
-0.249 ns by sizing alone (the resizer does not buffer on extracted wires),
but its detailed route stopped twice: first on a jumper from the antenna
repair, then on nets that the incremental global route had left typed as
routed with no wire (DRT-0310). The ECO now inserts diodes only and marks
such nets unrouted.

Fix (bcb55ab): synthesis maps products with Booth encoding and carries with
Kogge-Stone trees. The channel grows by 1.3% in area (35,406 cells flat
against 33,126).

channel-route-4 (bcb55ab, ECO from c0c6281)
-------------------------------------------

With Booth products and Kogge-Stone carries the channel placed at
-0.022 ns. The ECO on the routed database took extracted setup from -0.577
to -0.253 ns and met hold, and it routed with no violation and no antenna
net. A full sign-off gave setup -0.383 ns (91 endpoints, on the shot inputs'
port budget), hold +0.055 ns, 57 pins over the capacitance limit, and DRC,
LVS, equivalence, RTL match, crossings, clocks and IR drop clean. But its
outline had grown to 2,006.40 x 831.60 um with the new cell area, while the
top is floorplanned around 1,989.60 x 824.04 um, so it was not used.

channel-route-5 (db3cd3a)
-------------------------

The outline is now held at 216 rows (1,989.60 x 824.04 um), which starts the
channel at 53.7% and ends it at 58.0% of its core. Every signal pin sits
where the top expects it.

.. list-table::
   :header-rows: 1

   * - stage
     - channel-route-3 setup WNS (ns)
     - channel-route-4
     - channel-route-5
   * - detailed placement
     - -0.075
     - -0.022
     - -0.238
   * - clock tree and repair
     - -0.406
     - -0.279
     - -0.563
   * - global route, before repair
     - -1.113
     - -1.071
     - -1.453
   * - global route, after repair
     - -0.973
     - -1.860
     - -1.122
   * - extracted, before the ECO
     - -0.594
     - -0.577
     - -0.491 (hold -0.086)
   * - after the ECO, own extraction
     - not routed
     - -0.253
     - -0.474 (hold +0.033)
   * - sign-off, slow corner
     - 
     - -0.383 (91 endpoints)
     - -0.455 (137 endpoints, TNS -17.6)

The held outline costs about 0.2 ns at placement against channel-route-4.
In channel-route-4 and channel-route-5 the last repair at global route
leaves drivers such as ``u_decision.operand_update[1]`` on 0.2 pF with a
1.2 ns slew, under the capacitance limit but slow, and the ECO's resizer
does not buffer on extracted wires, so it sizes them up but cannot split
them. The worst sign-off path of channel-route-5 runs from
``g_tone[0].u_integrator.first_stage[4]`` into the tail weight's
``partial_low``. The clock report of the final channel gives clk_core
insertion of 1.73 to 2.11 ns at slow (0.38 ns skew) and lane_clk 1.70 ns.

Sign-off of channel-route-5 passes 25 checks, DRC (no marker in 21
minutes, density not checked), LVS, equivalence, RTL match, crossings,
clocks, IR drop (0.064%) and power (21.0 mW on the workload at typical)
among them. It fails slack (above), electrical (67 flop outputs over
300 fF at slow) and gate-level simulation from random starts, which the RTL
bench shares from the same seeds. The own checks pass on it: scan shift
through all four chains, clock insertion and skew, and lane capture
(0.133 ns spread at slow).

Wire RC fitted to the extraction
--------------------------------

The 67 capacitance misses of channel-route-5 were long nets that global
route had read at half their extracted load. On the routed channel we fitted,
per layer, the extracted capacitance and resistance of 41,470 nets against
their routed length (kit rules, as sign-off extracts):

.. list-table::
   :header-rows: 1

   * - layer
     - platform table, pF/mm
     - extraction, pF/mm
     - platform table, ohm/um
     - extraction, ohm/um
   * - Metal2
     - 0.169
     - 0.159
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.187
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.168
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.221
     - 0.68
     - 0.44

Vias extract at 20 ohm a cut against the table's 2 ohm. The flow now sets
the fitted values for every estimate (flow/common/platform.tcl), with 12%
up at slow and down at fast, which is how sign-off's pin loads move between
corners. On the routed database the global-route estimate of the worst net
(``g_tone[1].u_nco.quadrant_stage1[0]``) moved from 166 fF to 333 fF,
against 359 fF extracted at slow, so repair at global route now sees the
misses that sign-off reports. We did not derive a separate, tighter limit.

Causes read from the paths
--------------------------

- The worst path of channel-route-5 spent 1.7 ns of its 6.7 ns on the
  combinational ``early_valid``, the 32-bit operand select of the tail
  multiplier. It is now decoded a cycle early and leaves a register
  (cb1570c).
- The next family ran from the decision unit's operand selects through six
  buf_16 in series to 68 operand bits and the shared products (-0.734 ns at
  global route in channel-route-6). Each operand now has its own copy of the
  selects (c26de09). We first tried ``(* keep *)`` on the register: Yosys's
  opt_merge still folded the copies, so the synthesis script sets keep on
  the copies' cells after ``proc``.
- The tree clocks gated register groups up to 0.3 ns apart from the
  registers that feed them. The ECO now clocks a gated group later where
  its inputs miss setup, its outputs and functional hold have room, and the
  channel's clk_core spread stays within 0.6 ns (useful_skew.tcl).
- Compact placement by regions was not tried: the registers of each tone's
  mixer, integrator and tail already sit in data-flow order (mixers at
  x = 300 to 530 um, integrators at 610 to 850, tails at 750 to 930,
  decision at 1,350), and the worst paths were logic and select fanout,
  not distance.

Global route of channel-route-6 first stopped with an overflow of one track
in 331 cells of the x = 1,300 to 1,500 um cut, since placement repair on the
fitted RC left the channel at 58.4% after the tree. Metal3 now keeps 0.2 of
its tracks back and Metal5 0.05.

channel-route-6 and channel-route-7
-----------------------------------

channel-route-6 (cb1570c, global route from 4428adb) ran with the fitted RC
and the registered ``early_valid``; channel-route-7 (c26de09 and the ECO
changes merged after it) added the per-operand select copies. Setup at the
slow corner in func, each stage on its own parasitics (the flow's extraction
from detailed route on):

.. list-table::
   :header-rows: 1

   * - stage
     - channel-route-5
     - channel-route-6
     - channel-route-7
   * - detailed placement
     - -0.238
     - -0.152
     - -0.033
   * - clock tree and repair
     - -0.563
     - -0.400
     - -0.376
   * - global route, before repair
     - -1.453
     - -1.423
     - -1.011
   * - global route, after repair
     - -1.122
     - -0.734
     - -0.740
   * - extracted, before the ECO
     - -0.491
     - -0.610
     - -0.206
   * - after ECO round 1
     - -0.474
     - -0.106
     - -0.001
   * - after ECO rounds 2 and 3
     -
     -
     - +0.020, -0.004
   * - sign-off, slow corner
     - -0.455 (137 endpoints)
     - -0.152 (11 endpoints)
     - -0.065 (3 endpoints)
   * - pins over capacitance at sign-off, slow
     - 67
     - 8
     - 0

In channel-route-6 the ECO's useful-skew step moved the products' clock gate
0.517 ns later, which spread clk_core over 0.938 ns inside the channel. The
step is now held to 0.6 ns of spread; in channel-route-7 it moved the same
gate 0.252 ns, and the clock report gives 0.493 ns of channel skew at slow.

The first sign-off of channel-route-7, after one ECO round, failed on
3 setup endpoints (-0.065 ns), slew at two NCO-table data inputs (1.54 ns
against 0.595, one buf_1 feeding both tables over 550 um) and a gated tree's
first buffer with 16 loads. A second round from its own extraction met
setup at the flow's extraction (+0.020 ns) but read -0.064 ns at sign-off,
since sign-off's slow-corner loads are 12% above that extraction. The third
round sized 59 SRAM input drivers to strength 4, cloned the clock buffer and
repaired setup with a 0.10 ns margin; it ran those two steps after timing
repair, which left the flow's extraction at -0.004 ns. The committed ECO runs
them first, and a fourth round on the final database stopped in
repair_timing (RSZ-0074, a global route tree it could not rebuild), so the
third round's database is the final one.

Sign-off of channel-route-7 (third round): 26 checks pass, among them DRC
(no marker in 19 minutes, density not checked), LVS, equivalence, RTL match,
crossings, IR drop and power (21.9 mW on the workload at typical);
electrical and gate-level simulation pass every item and failed only on
their stale pending rows, which are removed (a second full run with the
rows removed gave SIGNOFF OPEN, 28 checks passed and slack open); setup misses by 0.065 ns on
three endpoints from ``u_config.queue[76]`` into the copy banks, where a
single-strength queue register drives 123 fF (0.86 ns) into the copy decode
behind a clock gate that clocks it 0.4 ns after the leaves. Hold is met
(+0.054 ns). The own checks pass on it: scan shift through all four chains,
clock insertion and skew (0.493 ns at slow) and lane capture (0.061 ns
spread at slow).

channel-eco-1 and channel-eco-2 (flow c7f7bfb and 41fd659, on channel-route-7)
------------------------------------------------------------------------------

Sign-off extracts one SPEF and times it with ``*C_UNIT`` scaled to 1.12 pF
at slow and 0.88 pF at fast, while the ECO read the flow's own extraction
unscaled. That is where the 12% of load between the two came from. The
finish stage and the timing views now read the extraction with the same
scale (flow/common/spef.tcl). Read that way, channel-route-7's final
database gave -0.239 ns at slow on 87 endpoints, on the same path that
flat timing gave -0.239 ns.

channel-eco-1 ran a fourth full round on it. Setup repair reached its
margin, but electrical repair on the scaled loads rebuffered 65 nets after
hold repair, among them the NCO tables' data nets, and the reroute left the
flow's extraction worse than before::

  6_eco2 (channel-route-7)  func_slow setup WNS -0.239  func_fast hold WNS 0.024
  6_final (channel-eco-1)   func_slow setup WNS -0.334  func_fast hold WNS -0.218

The database was set aside. The last ECO round now only sizes cells and
swaps pins for setup, then adds hold buffers (``ECO_SCOPE=sizing``), and a
full round repairs hold once more after its second electrical repair.

channel-eco-2 is that sizing round on channel-route-7: 43 cells sized up,
pins swapped on 87, 5 hold buffers, 314 nets rerouted. The flow's own
extraction still reads -0.210 ns at slow, on ``operand_select_copy_projection``
into ``u_products.high_q[22]``. Sign-off reads +0.030 ns on that path, since
its data path is 0.19 ns shorter (6.407 against 6.596 ns) on the same loads
and cells, each stage 1 to 4% faster. The cause of that difference was not
found; it errs on the safe side.

========================  ================  ================
sign-off at slow, func    channel-route-7   channel-eco-2
========================  ================  ================
setup WNS (ns)            -0.065            +0.030
failing endpoints         3                 0
hold WNS at fast (ns)     +0.054            +0.054
pins over a limit         0                 0
verdict                   SIGNOFF OPEN      SIGNOFF PASS
========================  ================  ================

channel-eco-2 gives SIGNOFF PASS, 30 checks passed: DRC, LVS, equivalence,
gate-level simulation, IR drop and power (21.87 mW) among them. Its views
and GDS are those of top-route-3.

channel-route-8 (clean rebuild, commit c68e6ef)
------------------------------------------------

``make -j2 signoff NUM_THREADS=8`` from an empty build folder, with the
committed scripts: one full ECO round and two sizing rounds on the routed
channel. It is the channel of the clean ``make signoff`` at the release
commit, whose stage records match every commit since ac712d8. The flow read
the routed database at -0.456 ns at slow on sign-off's scaled loads; the full
round left -0.515 ns, again worse, and the sizing rounds -0.453 and
-0.440 ns, each sizing about 20 cells and swapping pins on some 200.

Sign-off: SIGNOFF FAIL, 29 checks passed, setup failed::

  fail setup/func/slow_1p08V_125C: -0.20605 ns (at least 0), u_decision.operand_select_copy_projection[6]$_DFF_PN0_/Q to u_decision.u_products.high_q[22]$_DFF_P_/D; 7 of 8823 endpoints miss, by 0.6395 ns in all

The miss is on the same products path that channel-eco-2 passes at
+0.030 ns. channel-route-7's lineage reached it through three full rounds
made while the flow still changed; the committed flow's routed database
starts 0.2 ns further behind on this path. The products' clock gate was not
moved by the bounded useful skew, since the group's outputs kept only
0.144 ns of room against a 0.10 ns margin.

channel-route-9 (operand register, commit 3a95b24)
--------------------------------------------------

channel-route-8's miss was one path family: 30 logic stages from a select
register through the operand AND-OR and the Booth product into
``u_products.high_q``, 6.39 ns of data path in a 7.14 ns cycle, with the
launching register clocked 0.34 ns after the products' gate::

  2.3066 ^ u_decision.operand_select_copy_projection[6]$_DFF_PN0_/CLK
  3.6595 v _36267_/Y (sg13g2_nand2b_2)      end of the operand select
  8.6965 v u_decision.u_products.high_q[22]$_DFF_P_/D
  -0.2061   slack (VIOLATED)

The three sizing and useful-skew attempts before it had each moved the path
by tenths of a nanosecond in one lineage and lost it again in the next, so
the cause is depth, not wire. The pair now registers its selected operands
(``rdo_decision_products``), which takes the select's 1.2 ns out of the
product stage and adds a cycle to the decision latency (16 of 17). The extra
stage lengthens the boundary recompute by three cycles, so a window now takes
its boundary in the cycle after its end (specification, Centroid updates).

The run is ``make -j2 signoff NUM_THREADS=8`` from a clean checkout, stopped
after the channel's sign-off.

=================================  ================  ================
flow WNS at slow (ns)              channel-route-8   channel-route-9
=================================  ================  ================
detailed placement                 -0.033            +0.001
clock tree and repair              -0.376            -0.083
global route, after repair         -0.740            -0.875
routed, scaled loads, before ECO   -0.456            -0.070
after the three ECO rounds         -0.440            +0.021
sign-off setup at slow             -0.206            +0.218
sign-off hold at fast              +0.054            +0.044
=================================  ================  ================

The worst path at global route moved to the tone-1 mixer
(``g_tone[1].quadrant[0]`` into ``u_mixer``), which the ECO rounds closed.
Sign-off passed 27 checks, setup, hold, DRC, LVS, equivalence and gate-level
simulation among them, and failed two:

- rtl: synthesis had merged the new ``update_settle`` registers into the
  tail's ``y_valid``, which loads the same value. The RTL match then found no
  partner for them or for the gate behind them, and failed on 389 registers
  and the NCO table's data inputs. The boundary is now taken on the tail's
  ``x_load`` (which is ``y_valid``), and the same check on the floorplan of a
  fresh synthesis passes, with the 265 points on random cycles that it always
  had.
- record: the figures of the changed design (latency 16, cell area, excepted
  endpoints) against the record.

The RTL change of the first item restarted the run from synthesis
(channel-route-10).

channel-route-10 (commit 99ae702)
---------------------------------

The same flow on the RTL with the boundary taken on ``x_load``, again by
``make -j2 signoff NUM_THREADS=8`` from a clean checkout. Its stage records
match every later commit, which change tests, records and documents only.

=================================  ================  =================
flow WNS at slow (ns)              channel-route-9   channel-route-10
=================================  ================  =================
detailed placement                 +0.001            +0.001
clock tree and repair              -0.083            -0.044
global route, before repair        -0.900            -0.996
global route, after repair         -0.875            -0.265
routed, scaled loads, before ECO   -0.070            -0.051
after the three ECO rounds         +0.021            +0.135
=================================  ================  =================

The flow times the cells with the kit's Liberty, so its +0.135 ns is the
figure that the flat check should see inside a channel. The first ECO round
did all the work (7 cells sized, one pin swap, one hold buffer); the two
sizing rounds found nothing left.

Sign-off gives SIGNOFF PASS with 29 checks::

  pass setup/func/slow_1p08V_125C 0.31396 ns, shot_valid to g_tone[1].u_shot_control.armed_state[2]$_DFF_PN0_/D
  pass hold/func/fast_1p32V_m40C 0.056772 ns, u_histogram.u_histogram_ram.address_q[1]$_DFF_P_/Q to u_histogram.u_histogram_ram.u_macro/A_ADDR[1]
  SIGNOFF PASS rdo_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

==============================  ================  ================
sign-off                        channel-eco-2     channel-route-10
==============================  ================  ================
setup WNS at slow (ns)          +0.030            +0.314
hold WNS at fast (ns)           +0.054            +0.057
cell area (um2)                 762,117           726,404
clk_core skew at slow (ns)      0.490             0.447
static IR drop                  0.059%            0.059%
power on the workload (mW)      21.87             21.06
mutants, control mutants        28/30, 14/20      28/30, 15/20
==============================  ================  ================

The worst setup path is now a port budget into a shot's armed state, and the
products path no longer appears among the worst. The run's record check
passed on figures written by a ``signoff --record`` run on the same database
while the full run went on (commit 0b0a480).
