Top closure on the final channel views
======================================

The last full sign-off of the top (top-route-1) failed on clock skew, static
IR drop, setup at the result merge's clock gates and at ``scan_out[13]``,
electrical limits and flat timing. We changed the RTL, the constraints and
the flow for each cause and judged the changes in one run, top-closure-1,
from synthesis to global route on the final channel's views
(``PARTITION_DIR`` at the routed channel of channel-route-5):

.. code-block:: sh

   make rdo_top-place PARTITION_DIR=<final channel> NUM_THREADS=4
   make rdo_top-redo-4_1_cts_tree PARTITION_DIR=<final channel> NUM_THREADS=4
   make build/rdo_top/5_1_grt.odb PARTITION_DIR=<final channel> NUM_THREADS=4   # three times
   signoff run signoff/rdo_top.toml --only lock,design,bench --out build/so_bench

Detailed routing, the ECO, the GDS, sign-off and the own checks on a final
database were not run, so every figure after the change below comes from the
flow's own reports on placement or global-route parasitics.

Clock skew
----------

Our clock report on sign-off's parasitics gave 0.954 ns of ``clk_core`` skew at the slow corner
(0.655 ns typical, 0.475 ns fast), from ``u_command_decoder`` at 2.747 ns to
``u_channel3``'s registers at 3.701 ns. There were two causes:

- the top had been balanced to the latency of an earlier channel view (1.348
  ns in the middle at slow), while the final channel's view gives 1.40 to
  1.80 ns;
- inside each of the top's five zones the registers behind clock gates came
  about 0.4 ns after the ungated ones, and the zone trims only moved a
  zone's mean, so the top alone spread 0.87 to 0.90 ns.

The tree now reads the final view, splits every clock net over 8 loads, and
trims each group of early registers up to the arrival that all but 2% of the
groups reach. A first version trimmed the registers behind a gate below the
gate. Its skew was fine (0.577 ns at slow), but the gates stayed at 2.84 ns
while the registers that drive their enables moved to 4.5 ns, and setup at
the tree fell to -2.479 ns at ``u_shot_scheduler0``'s entry gates:

::

   4.535 ^ u_command_decoder.first_word[18]$_DFF_P_/CLK
  11.994 ^ u_shot_scheduler0.g_tone[1].g_slot[0].u_entry_gate.u_cell/GATE
   9.953 ^ u_shot_scheduler0.g_tone[1].g_slot[0].u_entry_gate.u_cell/CLK
  -2.479   slack (VIOLATED)

Gated registers are now trimmed ahead of their gate, which took 532 buffers
instead of 1,713 and moved that gate to 3.33 ns. Its registers still sit
0.8 ns behind it, and the decoder registers that drive those enables arrive
with the channels, so the enables have about 1 ns less than before the
change (see the open items).

The project's clock report (``scripts/clock_report.tcl``, placement
parasitics, final channel views) on the database after the clock tree and
repair of each run, and the flow's own balance report at the tree:

.. list-table::
   :header-rows: 1

   * - run and database
     - skew slow (ns)
     - skew typ (ns)
     - skew fast (ns)
     - insertion slow (ns)
   * - top-route-1, sign-off (extracted, routed)
     - 0.954
     - 0.655
     - 0.475
     - 3.701
   * - top-route-1, 4_cts
     - 0.937
     - 0.645
     - 0.474
     - 3.826
   * - top-closure-1, 4_1_cts_tree
     - 0.521
     - 0.363
     - 0.290
     - 4.338
   * - top-closure-1, 4_cts
     - 0.521
     - 0.363
     - 0.290
     - 4.338

In the flow's balance report at the tree (with OCV derates), the top's own
sinks now spread 0.514 ns at slow, against 0.873 ns at top-route-1's tree on
the earlier view, and both levels 0.617 ns at slow and 0.262 ns at fast.
No clock net drives more than 8 loads, and the split added 4 buffers.

IR drop
-------

Sign-off gave 1.994% on VDD against the top's 1.0%, all of it on one row: the
band's first VDD rail (y = 835.38 um), with the drop rising linearly from
the die's edges to 23.9 mV near the centre. The rest of the top stayed under
1.2 mV. The top's TopMetal1 straps stopped at the channels' 10 um placement
halo plus spacing, at y = 842.31 um for VDD, so the rail below had vias only
at x = 50 and 4,133 um. The channels' macro grid now keeps the straps 1 um
clear of a channel instead, and the straps reach the VDD TopMetal2 strap at
y = 828 um. TopMetal2 is unchanged (4 um straps), so TM2.bR still cannot
apply.

We judged the grid with OpenROAD's analyze_power_grid, fed on the TopMetal2
pins as sign-off feeds it, with each instance's power from the sign-off
workload run of top-route-1 (12.45 mW). On the same grid our analysis reads
higher than sign-off's (8.93% against 1.994%), so only the comparison within
each row of the table below holds.

=================================================  ===========  ===========
layout and grid                                    VDD drop     VSS drop
=================================================  ===========  ===========
top-route-1, final, sign-off                       1.994%       0.706%
top-route-1, final, our analysis                   8.93%        1.41%
top-route-1, final, grid rebuilt with 1 um clear   0.22%        0.22%
top-route-1, placed (4.40 mW matched)              4.29%        0.87%
top-closure-1, placed (4.35 mW matched)            0.10%        0.13%
=================================================  ===========  ===========

The maps show the drop over the die on a scale from 0 (blue) to 12 mV, the
top's 1.0%, and above (red), before and after, on the routed top-route-1:

.. image:: rdo_top_ir_before.png
.. image:: rdo_top_ir_after.png

Result merge clock gates
------------------------

The worst setup path of sign-off ran from a drop count through its 32-bit
zero test, the arbiter and the buffer's accept into the count's clock gate
(-0.267 ns, 11 endpoints with the ``res_data`` paths). The count's gate is
now enabled by ``full | status_due``, both registers, and the grant selects
the count's next value instead. ``status_due`` is a flag kept beside the
count, set with every increment and cleared with the count, so it equals
``dropped != 0`` in every cycle and the zero test leaves the arbiter. The
behaviour is unchanged cycle for cycle, and the bench passes (lock, design,
bench: 19 of 19 items, ``bench_decisions_per_16_cycles`` 8,
``bench_decision_latency_cycles`` 15).

At the global route the four count gates have +2.10 to +4.27 ns of setup
slack at slow and the word gate +0.69 ns (placement parasitics on the
5_1_grt database).

Scan outputs in func
--------------------

``scan_out[13]`` missed its 3.2 ns output budget by 0.617 ns in func, from
``u_channel3``'s chain over 3 mm of wire. The top now holds
``scan_out[15:0]`` low outside test mode (AND with ``test_mode``), so in func
these ports are constant. The top's own chains end beside the west pins and
stay timed. check_setup finds the same unconstrained objects as before at
placement (the lane inputs, four lane chain outputs and the channels' reset
and lane chain pins, all bounded by set_max_delay).

Electrical limits
-----------------

Sign-off found 33 pins over their capacitance limit, 7 channel antenna
diodes over the slew limit and 5 clock buffers with 16 loads. The capacitance
and slew misses were all on nets that run from the band to channel pins
(``cfg_wdata``, ``cfg_addr``, resets), driven by weak flops or by the
ECO's hold buffers (``hold13594`` to ``hold13653``). The channel
views set no limit on their pins, so repair saw no load there.

- Every channel input more than 300 um from its driver now gets a
  ``sg13g2_buf_4`` beside the pin before repair (435 in this run), so the
  pin and its antenna diode have a near driver, and the long wire ends on a
  cell that repair sizes and splits.
- The clock nets with 16 loads were the roots of gated trees, where the
  builder put all 16 leaf buffers on one net, and the centre net had 9
  branches. Nets over 8 loads are split after the tree (4 buffers here), and
  no clock net drives more than 8 after the tree or the trims.

After the tree, a probe of 4_cts showed a new miss: ``test_mode`` drives 21
loads across the die from its port (16 of them the new AND gates), with a
slew of 3.99 ns at slow against 2.51. ``buffer_ports`` skips it because it is
under case analysis in both modes. A buffer at the port alone did not help
(3.98 ns in the second global route), since repair also leaves a constant
net alone. The route stage now puts a buffer on the port and lifts the case
analysis on ``test_mode`` for its first repair_design, then sets it again as
the SDC files do. A trial on the second route's database found that slew
violation and no other after repair.

At the third global route the flow's own report (global-route parasitics,
slow corner, ``5_1_grt_electrical.rpt``) lists no pin over its slew limit,
one over its capacitance limit (``cfg_wdata[47]`` at 0.31 pF against 0.30)
and no clock net over 8 loads. It counts antenna diodes as loads, so its
fanout lines on data nets overstate what sign-off counts.
A probe of the same database on placement parasitics shows no pin over its
slew or capacitance limit, ``test_mode`` included.

Flat timing
-----------

Flat timing missed setup by 0.114 ns in shift from ``rst_core_n`` into
``u_channel3``'s reset tree. On this run's placement the top's part of that
path was a ``buf_1`` driving 0.287 pF, 2.68 ns to the channel pin. The
constraints now give the top's wire to every channel reset pin 2.0 ns of the
6.0 ns, and the channel pin gets its own buffer. The hold misses at
``res_data[1]`` (-0.017 ns func, -0.023 ns shift, fast) came from the top's
registers arriving earlier than the channels', which moved the port budgets'
mean arrival in the flat run. After the tree the top's registers and the
channels' registers arrive together, and the top alone holds +0.13 ns at
fast on the ``res_data`` outputs. At 4_cts the top's part of the reset path
to ``u_channel3`` is 2.51 ns against the new budget of 2.0 ns plus the view's
0.62 ns at the pin (+0.108 ns). Flat timing was not run, since it needs the
routed, extracted top.

Lane inputs in shift
--------------------

The shift constraints bounded the lane inputs with the reason that
``scan_en`` selects the scan input of the lane capture flops, which is not
true in capture, since ``scan_en`` is free in shift. The reason is now the
test condition that the specification states: the tester holds
``lane_data*`` and ``lane_frame*`` steady through shift and capture, because
the front-end launches them on its own forwarded clock.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-closure-1
   * - ``clk_core`` skew, slow / typ / fast (ns)
     - 0.954 / 0.655 / 0.475 (sign-off parasitics)
     - 0.521 / 0.363 / 0.290 (4_cts)
   * - ``clk_core`` insertion, slow (ns)
     - 3.701
     - 4.338
   * - VDD drop, our analysis on the routed layout
     - 8.93% (sign-off 1.994%)
     - 0.22%, grid rebuilt
   * - count gate setup, slow (ns)
     - -0.267 (sign-off)
     - +2.100 (5_1_grt, placement parasitics)
   * - ``scan_out[13]`` output setup in func (ns)
     - -0.617 (sign-off)
     - constant in func
   * - clock nets over 8 loads
     - 5 (sign-off)
     - 0 (5_1_grt)
   * - top's part of the reset path to ``u_channel3``, shift slow (ns)
     - not measured (2.684 at this run's 3_place, before repair)
     - 2.517 against 2.621 (5_1_grt)
   * - setup WNS / TNS after repair at the tree (ns)
     - -0.773 / -4.20
     - -2.169 / -29.5
   * - setup WNS / TNS after repair at global route (ns)
     - -0.607 / -3.16
     - -0.999 / -22.8
   * - hold WNS at global route, slow / fast (ns)
     - -0.091 / -0.123
     - -0.059 / -0.070
   * - global-route overflow
     - 0
     - 0 (5 before the Metal4 adjustment)
   * - pins over slew / capacitance at global route, slow
     - not reported (sign-off: 7 / 33)
     - 0 / 1
   * - cells after the tree
     - 18,317 (411,813 um2)
     - 18,537 (418,009 um2)

The global-route figures are those of the third global route (the first
stopped on overflow, the second left the ``test_mode`` slew). Its worst
setup paths run from ``u_command_decoder.first_word`` to the shot
schedulers' entry gates (-0.999 ns). In the second route the worst hold
paths were removal checks from ``u_reset_sync.second_stage`` to the merge's
drop counts (-0.088 ns at fast).

Not run or open
---------------

- The run used the floorplan from before the outline was held: the four
  flags and 16 AND gates grew the computed spine by one site step, to a die
  of 4,171.20 x 1,871.10 um, which is over the locked ``die_area_um2`` goal
  (7,801,200 um2). The floorplan now holds the outline frozen at RTL freeze
  (4,169.28 x 1,871.10 um), and a floorplan stage of the final scripts, run
  apart, gives that die with a 203.02 um band and a 170.08 um spine.
- Setup at the tree stage is worse than before (-2.169 ns against -0.773
  ns at 4_cts). The ungated launch registers in ``u_command_decoder`` now
  arrive with the channels, about 1.5 ns later than before (4.52 ns at
  slow), and setup repair then strung 30 ``rebuffer`` cells in series into
  ``u_command_decoder.queue_entry``. The route stage takes such chains out
  before the global route (34 cells here) and repairs those nets afresh.
  The clock-gate enables of the shot schedulers, from
  ``u_command_decoder.first_word``, end at -0.74 ns after repair at the tree.
- The first global route of this run ended with 5 overflows at the spine's
  foot (one vertical track in each of five tiles), so Metal4's adjustment
  went from 0.15 to 0.1 and the stage was run again.
- The shot schedulers' entry gates miss setup by up to 0.999 ns at global
  route. Their enables come from ``u_command_decoder.first_word``, whose
  registers now arrive with the channels, while the gates stand 0.8 ns
  ahead of their own registers. Candidates are a shallower tree behind
  those gates, so that the gate can move later, or an enable registered a
  cycle earlier in ``rdo_shot_scheduler``; neither was tried.
- The lane bundle report of 4_cts was cut short to save time; the lanes'
  repeaters were not changed.
- Not run: detailed route, the ECO, GDS, sign-off, flat timing, TopMetal2
  spacing and DRC on the new grid, whose TopMetal1 straps now end 4 um from
  the channels' edges. The scan shift simulation and the four-state check
  were not run on the new netlist.
- The IR figures rest on our own analysis, which reads higher than sign-off
  on the same grid; sign-off's figure for the new grid is open.

top-route-2
-----------

The top was built to GDS from the closure changes, on the views of
channel-route-6, with the wire RC fitted to the extraction and the shot's
length checks registered with ``first_word`` (the shot schedulers' gates,
-0.999 ns in top-closure-1, no longer appear among the worst paths). Its
first global route overflowed by one track in 39 cells where the spine
meets the band (x = 1,970 to 2,210 um, 23 on Metal4, 9 on Metal2); the route
stage now keeps back 0.55 of Metal2 and 0.05 of Metal4 there, and the second
global route had no overflow.

=========================================  ==========  ==========
stage (flow's own parasitics)               setup WNS   hold WNS
=========================================  ==========  ==========
detailed placement (ideal clocks)           +0.049      -0.346
clock tree and repair                       -0.330      +0.049
global route, after repair                  -0.075      -0.012
detailed route, extracted                   +0.388      -0.004
after the ECO, extracted                    +0.388      +0.031
=========================================  ==========  ==========

The channel that closed last, channel-route-7, has the same pins and outline
as channel-route-6, and its abstract obstructs 0.6 um less at one edge. The
top's GDS was streamed again with channel-route-7's GDS, and its database
was read back from its own DEF with channel-route-7's abstract, so that the
layout and sign-off use one abstract; the DEF round trip kept every
instance, net and wire and dropped only the global-route guides. Two
exceptions on the lane chains' scan outputs matched no path in func, since
``test_mode`` now holds those outputs low, and were taken out of the func
constraints.

Sign-off of top-route-2 (full run, both modes, three corners): setup
+0.162 ns at slow, hold +0.057 ns at fast; IR drop 0.09% on VDD and 0.12% on
VSS (1.994% before); LVS clean with the channel as a black box checked by
its own run; gate-level simulation passes every item from every start.
Electrical misses three pins at slow: the configuration write-data registers
``cfg_wdata[10]`` and ``cfg_wdata[26]`` (712.5 and 646.9 fF against 600),
which drive one net to all four channels, and a result bank's ``A_DOUT[42]``
(65.4 fF against the SRAM's 64 fF); every slew, fanout and clock limit
passes. The levels check fails because the channel's own run
misses setup. The own checks on the final databases: clk_core skew 0.914 ns
at slow over both levels (0.627 ns typical, 0.475 ns fast), insertion
4.717 ns; flat timing func setup -0.239 ns inside a channel on the
channel's own worst path, hold +0.006 ns at fast, shift setup +0.940 ns.

A second full run of the top, with the rows that nothing failed under taken
out of signoff/pending, gave SIGNOFF OPEN: 28 checks passed, electrical and
levels open, with the same figures.

top-route-3 and top-route-4 (flow 50ce855 to c68e6ef, on channel-eco-2)
--------------------------------------------------------------------------

The top was built again from synthesis on channel-eco-2's views, each
written in a session of its own. The finish stage now reads the extraction
with sign-off's corner scale, as the channel's does, and its ECO gained three
steps ahead of timing repair:

- clock balance: each zone's tree root gets delay buffers until the zone's
  mean arrival at slow on the extracted wires reaches the channels' pin
  arrival plus the middle of their view's latency (on top-route-2 the top's
  registers came out 0.3 ns early, mean 4.22 ns against 4.50);
- capacitance split: a driver over its Liberty limit less 5% at slow keeps
  its loads within 40 um and a buf_4 beside it takes the rest;
- clock leaf drivers: the last buffer of a leaf trim takes buf_8 over a
  150 um span and buf_16 over 400 um.

The tree stage already balanced the new views better (0.589 ns over both
levels at slow on placement parasitics), so the ECO added two delay buffers,
in zones 2 and 4, and no net needed a split. Its first run put a 0.8 ns
delay cell on ``res_ready`` for hold against port budgets read before the
delay buffers moved the mean clock arrival, and once the modes were read
again setup stood at -0.282 ns on ``res_ready`` into the result buffer. The
ECO now reads the modes again after any clock change, and the second run
met +0.106 ns.

Sign-off of top-route-3 gave 29 checks passed, among them electrical (the
capacitance misses of top-route-2 are gone), slack (+0.147 ns setup, +0.053
ns hold), DRC, LVS, IR drop and levels, and one failure::

  fail slew/func/typ_1p20V_25C: 168.63 ps (at most 150), u_shot_scheduler2.tail[4]$_DFFE_PN0P_/CLK; 10 of 3775 pins over

That leaf's trim chain of buf_4 stood at the centre of five registers spread
over 620 um. top-route-4 is top-route-3's routed database through the ECO
with the leaf-driver step, which sized 17 leaf drivers. Its clocks, slack and
electrical checks pass (setup +0.086 ns, hold +0.054 ns).

===============================  ============  ============  ============
own checks at slow               top-route-2   top-route-4   limit
===============================  ============  ============  ============
clk_core skew, both levels (ns)  0.914         0.616         0.8
clk_core insertion (ns)          4.717         4.589         5.1
lane clock insertion (ns)        2.64 to 2.84  2.62 to 2.97  4.6
lane spread, flat (ns)           0.267-0.400   0.309-0.427   0.6
flat setup, func (ns)            -0.239        -0.183        0
===============================  ============  ============  ============

Skew is 0.397 ns at typical and 0.305 ns at fast. Scan shift passes all 46
items, the floorplan rules pass once the rule traces the chains through the
``test_mode`` gates, and TopMetal2 spacing passes. Flat timing still fails
inside a channel on the products path. Sign-off reads that path at
+0.030 ns, but it times the cells with the flow platform's Liberty (revision
0.1.3), while the flow and the flat check read the kit's (revision 0.1.4),
whose delays are 1 to 4% longer a stage.

Global route of top-route-3, the route that top-route-4 keeps (first pass,
from its log; the congestion report lists no tile over capacity)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          119844         44773           37.36%             0 /  0 /  0
  Metal3          271110        100336           37.01%             0 /  0 /  0
  Metal4          279959         36262           12.95%             0 /  0 /  0
  Metal5          320633         84937           26.49%             0 /  0 /  0
  TopMetal1        27358           427            1.56%             0 /  0 /  0
  Total          1018904        266735           26.18%             0 /  0 /  0

The worst paths of each mode and corner, in runs/worst_paths.txt, come from
the sign-off runs of channel-route-10 and top-route-7, and are the same in
channel-route-11 and top-route-8.

top-route-5 (clean rebuild, commit c68e6ef)
--------------------------------------------

The top of the clean ``make -j2 signoff``, built on channel-route-8's views.
Its ECO added one delay buffer (zone 0), split one net (a result bank's
``A_DOUT`` at 66.4 fF against 64) and sized 14 clock leaf drivers. Detailed
routing took about an hour, against 11 minutes for top-route-3.

Sign-off: SIGNOFF FAIL, 29 checks passed, among them slack (+0.098 ns setup,
+0.051 ns hold), electrical, clocks, DRC, LVS and IR drop. Two failed::

  fail rdo_channel: build/signoff/rdo_channel/report.json says FAIL
  fail core_area_um2: 7.8011e+06, recorded as 4.3182e+06 (within 8.64e+04)
  fail excepted_endpoints: 1090, recorded as 1082 (within 0.02)

The levels check follows channel-route-8's failed setup. The record check
compared with runs/signoff.csv as the run's checkout held it, before
top-route-3's figures were recorded; against the release commit's record
the core area matches and the excepted endpoints (1,090 against top-route-4's
1,082) still differ, since the exceptions cover a few more endpoints in this
build.

The run's own checks: scan shift (9 of 9 and 46 of 46), clock report
(clk_core skew 0.701 ns at slow over both levels), lane capture, TopMetal2
spacing and the channel's floorplan rules pass. Flat timing fails at
-0.412 ns at slow on the channel's products path, and the top's floorplan
rules failed on the scan chains' ``test_mode`` gates, because the run's
checkout predates the rule that traces through them (47caad3). ``make
signoff`` ended with ``make signoff: fail``.

top-route-6 (clean rebuild, commit 99ae702)
--------------------------------------------

The top of the clean ``make -j2 signoff`` that made channel-route-10, on
that channel's views. The flow's timing at slow in func:

=================================  ================  ================
flow WNS at slow (ns)              top-route-5       top-route-6
=================================  ================  ================
detailed placement                 +0.007            +0.052
clock tree, before repair          -2.081            -2.046
clock tree and repair              -0.555            -0.624
global route                       +0.025            -0.082
final, after the ECO               +0.070            +0.145
=================================  ================  ================

The ECO added a delay buffer to clock zones 2 and 4, split no net, sized 18
clock leaf drivers by span, sized 3 cells for setup and added 4 hold buffers,
and rerouted 55 nets. Detailed routing took 9 minutes.

Sign-off: SIGNOFF FAIL, 28 checks passed, among them slack (+0.184 ns setup
at slow, +0.060 ns hold at fast), levels (on channel-route-10's PASS),
electrical, DRC, LVS, IR drop and record. Two failed::

  fail nets: 2 nets break an antenna rule: net11392 on Metal3 at place11391/A (ratio 1024.53, at most 200.00), net11420 on Metal3 at place11419/A (ratio 577.35, at most 200.00)
  fail port_skew/func/slow_1p08V_125C/clk_core: 0.58384 ns (at most 0.5), u_command_decoder.first_word[7]$_DFF_P_/CLK at 4.394, mean 3.811; 1 of 307 port registers over

- The two nets run about 1 mm along the band, each from a ``buf_2`` to a
  ``buf_1``. The ECO's reroute left them on Metal3, and its antenna loop
  after the reroute ran its two rounds, inserting two diodes in each,
  without clearing them: its report ends with 2 violating nets. The loop
  does not stop the stage when violations remain, so the finish stage
  wrote the database. The routed database before the ECO was clean.
- The command decoder's ``first_word`` registers (32) and ``lengths_bad``
  sit behind one clock gate at 4.40 ns at slow, against a median of
  3.81 ns over the 3,775 top sinks. The ECO's zone balance moves the mean
  of each zone and does not look at gated branches. The same check passed
  in top-route-4 and top-route-5.

Both items stand in signoff/pending, with no fix tried yet. The
``--release`` run on the same database fails on the same two checks.

Own checks on channel-route-10 and top-route-6, run once sign-off had
extracted both levels: scan shift (9 of 9 and 46 of 46), clock report
(clk_core skew 0.757 ns at slow over both levels, 0.440 at typical and
0.272 at fast; 0.378 ns inside the channel), lane capture (36 of 36),
TopMetal2 spacing and flat timing pass. Flat timing passes 24 of 24 items:
setup +0.137 ns at slow in func (inside ``u_channel0`` on the centroid
update word) and hold +0.038 ns at fast, with the kit's Liberty; the
products path that failed it before is gone.

The floorplan rule checks of both levels did not complete on this build.
A second ``make -k own-checks``, started by hand with ``NUM_THREADS=4``
while the run went on, found the channel's early stage records out of date
for that setting and began to redo them; the stages before the clock tree
were overwritten before both makes were stopped. The final databases and
the sign-off runs above predate that and are unchanged, but the build's
stage records no longer match its channel, so a later ``make signoff`` in
that folder would rebuild the channel. The floorplan rules pass in CI on
the channel's flow through global placement at the same commit.

top-route-7 (finish stage on top-route-6's routed database)
------------------------------------------------------------

Both misses of top-route-6 came from the ECO of the finish stage, so the fix
is two steps in it (flow/rdo_top/eco.tcl), and the finish stage, GDS and
sign-off were run again on top-route-6's routed database and its extraction,
with the channel of channel-route-10 unchanged. The stage ran through make
with the earlier stages held as they were (``make -o``), since the build's
channel records no longer match (above).

- Gated branches. The command decoder's ``first_word`` gate took its clock
  from a leaf 550 um away and fed a tree of its own, so its registers came
  0.59 ns after the port registers' mean. A gate whose latest register is
  more than ``gate_lead`` (0.35 ns) after the mean of the top's registers
  at slow now takes its clock one buffer higher in its zone's tree for each
  ``delay_step`` of the excess, ahead of timing repair::

    [INFO FLW-0094] u_command_decoder.u_first_gate.u_cell: registers up to 4.710 ns against a mean of 4.064 ns, clock taken 3 buffers higher

- Antenna sinks. A buffer whose input still breaks the antenna rule after
  the diode rounds takes the smallest buffer whose gate area brings the
  ratio under the limit, and the stage now stops on any violation left
  (FLW-0097) instead of writing the database. In this run the ECO's route
  left no violation, so the step changed nothing.

=====================================  ===============  ===============
sign-off, slow unless noted            top-route-6      top-route-7
=====================================  ===============  ===============
setup WNS (ns)                         +0.184           +0.195
hold WNS at fast (ns)                  +0.060           +0.048
port skew of clk_core (ns)             0.584 (fail)     within 0.5
antenna violations                     2 nets (fail)    0
hold buffers added by the ECO          4                11
clk_core skew over both levels (ns)    0.757            0.517
flat hold at fast (ns)                 +0.038           +0.011
=====================================  ===============  ===============

The gate's registers now capture earlier, which cost hold margin on the
paths into them: the ECO added seven more hold buffers, and flat hold at
fast fell to +0.011 ns (``u_shot_scheduler1``), still met.

Sign-off: SIGNOFF PASS with 30 checks, DRC, LVS, antenna, clocks,
levels and record among them::

  pass port_skew/func/slow_1p08V_125C/clk_core 0.19591 ns (at most 0.5), u_command_decoder.queue_entry[101]$_DFF_P_/CLK at 4.047, mean 3.851
  SIGNOFF PASS rdo_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

A first run of it failed only on the two pending rows, under which nothing
failed any more; they were removed, and signoff/pending is empty. The
record check passed on figures written by a ``signoff --record`` run on the
same database while the full run went on (a6b9ee3). ``signoff run
--release`` on the same database gives SIGNOFF PASS with 30 checks, and
``make handoff`` wrote and read back the 22 views of both levels.

The own checks on top-route-7 with channel-route-10: scan shift (46 of 46), clock report (clk_core
skew 0.517 ns at slow, 0.347 ns at typical and 0.298 ns at fast over both
levels), lane capture (36 of 36), flat timing (24 of 24), TopMetal2 spacing
and the top's floorplan rules pass. The per-lane capture report was written
again from these databases.

channel-route-11 and top-route-8 (one clean make signoff)
----------------------------------------------------------

We ran ``make -j2 signoff NUM_THREADS=8`` once on a fresh clone of commit
``02f9600``, with an empty build folder. It built the channel from RTL to GDS
with its three ECO rounds and its timing views, signed the channel off while
the top was built on those views, signed the top off, and ran the own checks
on the final databases. It took 3 h 11 min and ended with::

  SIGNOFF PASS rdo_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS rdo_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  make signoff: pass

``signoff run --release`` on each level's final database, each into a folder
of its own, gave SIGNOFF PASS with the same checks. The record check of both
levels passed against runs/signoff.csv as committed, because every figure
equals that of channel-route-10 and top-route-7: the flow repeats exactly at
a fixed thread count, and ``02f9600`` changes no input of a flow stage after
``0c47c87`` (its one RTL change is a comment, and synthesis wrote the same
netlists). The worst paths in runs/worst_paths.txt, written again from these
runs by scripts/worst_paths.py, are unchanged.

=====================================  ================  ===============
figure                                 channel-route-11  top-route-8
=====================================  ================  ===============
setup WNS at slow (ns)                 +0.314            +0.195
hold WNS at fast (ns)                  +0.057            +0.048
power on the workload (mW)             21.06             101.3
cell area (um2)                        726,404           429,784
mutants caught (bar 26 of 30)          28                26
control mutants caught (bar 14 of 20)  15                16
=====================================  ================  ===============

Own checks, all passing: scan shift (46 of 46, every scan flop of both levels
on a chain), clock report (24 of 24; clk_core skew 0.517 ns at slow, 0.347 ns
at typical and 0.298 ns at fast over both levels), lane capture (36 of 36),
flat timing (24 of 24; func setup +0.122 ns at slow, hold +0.011 ns at fast),
TopMetal2 spacing, and the floorplan rules of both levels.

Inside the own checks, make redid the top's floorplan and global placement
before its floorplan rules::

  rdo_top/2_floorplan: redo, changed
  rdo_top/3_1_place_gp: redo, changed

The top lists the channel's abstract among a stage's prerequisites only once
the file exists, and the stage record also hashes it in every case. In the
make that built both levels the abstract did not exist yet when make read
the rules, so the records listed it last; in the own checks' make it came
earlier, and the records, compared line by line, differed in order alone.
The redone global placement hashed exactly as before
(``805a17af...``, the hash in 3_place's record), so the later records and the
final databases still hold. scripts/stage_hash.py now compares records
without their order, and the stage-record test in CI has a view that appears
during the run, on which the old comparison failed.
