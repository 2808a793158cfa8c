Release 1.1
===========

Release 1.1 is commit ``4ca5c78``, tagged ``release-1.1``. It holds the
frozen outline: a die of 4,169.28 x 1,871.10 um (7.80 mm2, 2.23:1) with each
channel at 1,989.60 x 824.04 um (216 rows). Both levels were signed off
from one ``make -j2 signoff NUM_THREADS=8`` on a clean checkout of commit
``02f9600``, which made runs channel-route-11 and top-route-8. The run is
described in the record Top closure on the final channel views, section
channel-route-11 and top-route-8.

Sign-off
--------

The run gave SIGNOFF PASS for ``rdo_channel`` with 29 checks and for
``rdo_top`` with 30 checks (levels included), every own check passed, and
make ended with ``make signoff: pass``. ``signoff run --release`` on the same
databases gives SIGNOFF PASS at both levels. Each level was signed off
against the locked limits of its own commit, whose ``die_area_um2`` goals
(1,639,600 um2 for the channel, 7,801,200 um2 for the top) held the frozen
outline.

- Channel, channel-route-11: setup +0.314 ns at slow, hold +0.057 ns at
  fast, 21.06 mW on the workload, mutants 28 of 30 and 15 of 20 in control
  logic.
- Top, top-route-8: setup +0.195 ns at slow, hold +0.048 ns at fast, port
  skew 0.196 ns at slow, mutants 26 of 30 and 16 of 20 in control logic.
- Own checks on these databases: scan shift (46 of 46), clock report
  (``clk_core`` skew 0.517 ns at slow over both levels), lane capture (36 of
  36), flat timing (func setup +0.122 ns at slow, hold +0.011 ns at fast),
  TopMetal2 spacing and the floorplan rules of both levels.
- ``make handoff`` on these databases wrote the 22 views of both levels with
  their manifest and read each back, and ``make lane-report`` wrote the
  per-lane capture report in runs/ from them.

Every figure equals that of channel-route-10 and top-route-7, the runs that
first closed the changed design (the channel from a clean checkout of
``99ae702``, the top by its changed finish stage on top-route-6's routed
database). The flow repeats exactly at a fixed thread count. The record
check of each level compares the run with runs/signoff.csv, written by
``signoff --record`` on those databases (commits ``0b0a480`` and
``a6b9ee3``).

The commits after ``02f9600`` add tests and proofs, change documents and
records, and make the stage records ignore the order of their inputs. None
of them changes an input of a flow stage or the sign-off configuration, and
a ``make -n all`` at the tagged commit in that run's build finds every stage
record up to date.

The routed top's picture in runs/ (rdo_top_routed.png) shows the four
channel copies, the spine at the top centre and the band with the two
result banks, as the flow's picture stage writes it
(build/rdo_top/6_final.png). It was taken from top-route-7, whose layout
top-route-8 repeats exactly.

Targets against results
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 44 22

   * - target
     - limit
     - measured
     - run
   * - decisions per 16 core cycles
     - at least 8
     - 8
     - bench ``throughput``
   * - decision latency without contention
     - at most 17 cycles
     - 16
     - bench ``latency``
   * - centroids and boundary updated before the next 16-sample window
     - every window
     - every window of both tones, checked word for word; 2 cycles to spare
       in the worst contention found
     - bench ``update_order``, ``throughput``, ``boundary_contention``
   * - outline
     - about 2.2:1
     - 4,169.28 x 1,871.10 um, 2.23:1 (channel 1,989.60 x 824.04 um)
     - top-route-8, channel-route-11
   * - channel utilization at start
     - 53%
     - 54.0% of a 1,616,630 um2 core with the floorplan's 22% allowance for
       growth (46.5% of cells and SRAMs alone), 57.2% at the end
     - channel-route-7, channel-route-11
   * - top region utilization at start
     - 55%
     - 54.0%
     - top-place-2
   * - setup and hold, both modes, every corner
     - no violation
     - channel: setup +0.314 ns at slow, hold +0.057 ns at fast; top: setup
       +0.195 ns, hold +0.048 ns
     - sign-off, channel-route-11 and top-route-8
   * - lane capture spread
     - at most 0.6 ns
     - 0.360 to 0.450 ns at slow over the four lanes (flat, both levels with
       their own parasitics)
     - per-lane capture report, own check lane-capture, top-route-8
   * - lane clock insertion
     - at most 4.6 ns
     - latest sink 3.36 ns at slow, to
       ``u_channel1/u_lane_fifo.storage[185]$_DFF_P_`` (3.06 to 3.36 ns
       over the four lanes, each to its channel's copy of that register);
       2.51 to 2.82 ns at slow to the capture flops alone
     - own checks clock-report (both levels) and lane-capture, top-route-8
       with channel-route-11
   * - ``clk_core`` insertion and skew
     - at most 5.1 ns and 0.8 ns
     - insertion 4.19 ns at slow; skew 0.517 ns at slow, 0.347 ns at
       typical, 0.298 ns at fast over every sink of both levels; 0.378 ns
       at slow inside the channel
     - own check clock-report, top-route-8
   * - port skew of ``clk_core`` at the port registers
     - at most 0.5 ns
     - top: 0.196 ns at slow, 0.102 ns at typical, 0.079 ns at fast (0.584
       ns at slow in top-route-6); the channel passes
     - sign-off clocks, top-route-8
   * - static IR drop
     - at most 2.0% (channel), 1.0% (top)
     - channel 0.052% (VDD), 0.059% (VSS); top 0.117% (VDD), 0.106% (VSS)
     - sign-off ir
   * - DRC, LVS and antennas
     - clean
     - channel: no DRC marker, LVS clean, no antenna violation; top: no DRC
       marker, LVS clean with the channel as a checked black box, no
       antenna violation (2 nets in top-route-6)
     - sign-off drc, lvs, antenna, top-route-8
   * - TopMetal2 spacing
     - 5 um between wide lines over 50 um
     - no wide line on TopMetal2
     - own check tm2-spacing
   * - flat timing across both levels
     - no violation
     - func: setup +0.122 ns at slow, hold +0.011 ns at fast; shift: setup
       +0.794 ns at slow, hold +0.011 ns at fast
     - own check flat-timing, top-route-8
   * - power on the workload
     - no limit set
     - channel 21.06 mW; the whole block 101.3 mW (each channel counted with
       its own run) at typical
     - sign-off power, top-route-8
   * - channel cells
     - estimate 18,000
     - 34,921 flat after synthesis
     - channel-route-11
   * - top cells
     - estimate 11,000
     - 9,386 after synthesis
     - top-route-8

The channel is twice the estimate, mostly in the decision unit and the
mixers (record Channel placement). The function was not cut to reach the
estimate. The locked cell bounds (36,000 and 22,000) are twice the
estimates.

Lane clock insertion to the latest sink
---------------------------------------

The target covers every sink of a lane clock, not only the capture flops.
We read the reports of the own check clock-report of both levels on the
final databases of channel-route-11 and top-route-8, and ran no tool for
this section. Inside the channel,
the channel's own report finds 242 registers and 16 clock gates on
``lane_clk`` in func, and its latest sink at every corner is the lane FIFO's
storage flop ``u_lane_fifo.storage[185]$_DFF_P_`` (entry 14, bit 3)::

  PASS lane_clk insertion func slow: 1.733 ns at u_lane_fifo.storage[185]$_DFF_P_/CLK (limit 4.6 ns; 242 register, 16 gate)

The top's report counts each channel as the lane clock's arrival at its
``lane_clk`` pin plus the maximum clock tree latency of the channel's
timing view::

  PASS lane_clk1 insertion func slow: 3.031 ns at u_channel1/lane_clk + view (limit 4.6 ns; 1 partition)

The view gives 1.401 ns at slow, 0.933 ns at typical and 0.652 ns at fast
behind the pin, against 1.733, 1.101 and 0.737 ns in the channel's own
report. The figures below are therefore the pin arrival from the top's
report (its figure less the view's latency) plus the channel's own latency
to ``u_lane_fifo.storage[185]``. They are sums of two reports, each on its
level's sign-off parasitics without derates, not one timed path.

.. list-table::
   :header-rows: 1

   * - lane
     - latest sink
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - top report, slow (ns)
     - capture flops, slow (ns)
   * - 0
     - ``u_channel0/u_lane_fifo.storage[185]$_DFF_P_``
     - 3.057
     - 1.897
     - 1.243
     - 2.725
     - 2.505
   * - 1
     - ``u_channel1/u_lane_fifo.storage[185]$_DFF_P_``
     - 3.363
     - 2.078
     - 1.352
     - 3.031
     - 2.816
   * - 2
     - ``u_channel2/u_lane_fifo.storage[185]$_DFF_P_``
     - 3.352
     - 2.073
     - 1.350
     - 3.020
     - 2.806
   * - 3
     - ``u_channel3/u_lane_fifo.storage[185]$_DFF_P_``
     - 3.143
     - 1.946
     - 1.269
     - 2.811
     - 2.594

Every lane stays at least 1.2 ns within its 4.6 ns limit. The capture flops
sit beside the lane pins and are reached about 0.55 ns before the FIFO's
storage at slow. The same view shortfall holds for ``clk_core``: the view
gives 1.407 to 1.813 ns at slow behind the pin, the channel's own report
1.689 to 2.067 ns. Summed the same way, the latest ``clk_core`` sink
(``u_channel3``'s ``u_decision.g_tone[1].copy_n_i_bank[1]``) comes at
4.448 ns at slow and the skew over both levels is 0.771 ns, both within
their limits but closer than the 4.194 and 0.517 ns that the top's report
prints.

Changes from release 1.0
------------------------

Release 1.0 is commit ``d3f74a3``, tagged ``release-1.0``: the channel of
channel-eco-2 and the top of top-route-4, each SIGNOFF PASS with
``--release``, with flat timing open (-0.183 ns) and a clean rebuild at that
commit failing the channel's setup by 0.206 ns (channel-route-8). Release
1.1 differs from it in these points:

- The decision unit registers the selected operands of its shared
  multipliers, which took the products path from -0.206 ns to the channel's
  +0.314 ns and made the clean rebuild close. Decision latency is now 16 of
  the 17 cycles allowed (specification, section Pipeline and latency).
- A window takes its boundary in the cycle after it ends (on the tail's
  ``x_load``), which keeps the worst contention within schedule with the
  longer pipeline. ``boundary_contention`` runs the worst case found, with
  2 cycles to spare.
- The top's ECO moves a late clock gate up its zone's tree, gives a buffer
  that still breaks the antenna rule a larger input, and stops on any
  antenna violation left.
- Flat timing across both levels passes.
- New tests, each in CI with its planted fault: the channel's configuration
  port alone (``bench-cfg``), core reset release skew between the top and
  the channels (``bench-skew``), the channel's ports through core resets
  (``bench-core-reset``), table writes that hold the lane FIFO
  (``bench-table-hold``), the boundary turn under a centroid write stream
  (``bench-turn``), and SBY proofs on mutation survivors (``make formal``).
  The lane FIFO's never-full proof (``make formal-fifo-never-full``, about
  11 minutes) and its planted faults run outside CI.

RTL freeze
----------

The RTL was frozen at commit ``a409a2b`` with the die outline 4,169.28 x
1,871.10 um (7.80 mm2, 2.23:1) and each channel at 1,989.60 x 824.04 um (216
rows). Closure changed the RTL where the reports called for it, each change
with its bench run:

- clock gates that also open in reset, so that registers behind them reset
  from any power-up state;
- the tail multiplier's operand select and a shot's length checks,
  registered a cycle early;
- one copy of the decision unit's operand selects for each operand;
- the result merge's drop-count gate, enabled from registers;
- the operand registers and the boundary taken after the window's end
  (above), the only two changes that alter behaviour outside reset.

Both outlines are unchanged, and the locked limits hold them as goals.

Closed at release
-----------------

- Sign-off of both levels in both modes at every corner, release bars
  included: setup, hold, electrical, clocks, DRC, LVS, IR drop, equivalence,
  RTL match, crossings, gate-level simulation from random starts, coverage
  and mutants, from one clean ``make signoff`` (channel-route-11 and
  top-route-8).
- The specification, the interface specification (with what each reset
  leaves in every register and memory), the design review, the integration
  notes and the per-lane capture report.
- The reference model and the full-size RTL (``TONES`` = 2, all 18 SRAMs).
- The self-checking testbench: twelve runs and ``reset_first`` and
  ``boundary_contention``, all passing, also from random start states
  (gate-level simulation passes all 24 items at both levels). Coverage is
  100% of lines and 99.6% of branches in the channel. Mutants: 28 of 30
  (bar 26) and 15 of 20 in the channel's control logic, 26 of 30 and 16 of
  20 at the top (channel-route-11, top-route-8).
- An answer to every survivor of both mutation samples (specification,
  section Verification).
- ``reset_race`` with the synchronizer jitter option, ``reset_skew`` with
  the top's reset synchronizer forced a cycle early or late, the channel
  configuration bench, the core reset bench, the table-hold bench and the
  boundary-turn bench, each passing on the design and failing on its
  planted fault.
- Constraints for both levels in both modes, every exception with its
  reason.
- The flow from RTL to GDS at both levels, with wire RC fitted to the kit's
  extraction, scan chains stitched by location, clock trees balanced across
  both levels, repair at global route, antenna repair, fill, three scripted
  ECO rounds on the routed channel and one on the top, each reading the
  extraction with sign-off's corner scale. A stage is redone when its
  inputs' content changes. ``make all``, ``make signoff`` and ``make
  handoff`` work.
- The project's own checks, each shown failing on a planted fault.

CI took 27 minutes of steps on a clean checkout of ``9dfe4ab``, on a machine
that was running the flow at the same time.

Open at release
---------------

- Nothing was in signoff/pending, and no target was missed.
- Flat hold at fast is +0.011 ns, met but thin.
- The sign-off run was made at ``02f9600``, not at the tagged commit. The
  commits between them change no flow stage input and no sign-off
  configuration (above).

Known weaknesses
----------------

- Sign-off and the flow read different revisions of the kit's cell Liberty.
  Sign-off reads the flow platform's copy (revision 0.1.3), while the flow
  and the flat check read the kit's own (revision 0.1.4), whose delays are
  1 to 4% longer a stage. The flow therefore closes against the slower of
  the two. The project has not changed sign-off's choice of Liberty.
- Survivors of the mutation runs are answered by project tests and proofs
  that sign-off's mutation run does not include, so its figures above stay
  as they are. The boundary-order answer and the never-full proof have the
  limits that the specification gives in section Verification.
- With a lane clock as fast as ``clk_core``, table writes of a tone wait
  until its shots end (``bench-table-hold``, lane at 7.1428 ns), and the
  specification says so. At the required 125 MHz they wait a few cycles at
  most.
- The lane-reset race (design review S3) shows only with the synchronizer
  jitter option, so ``reset_race`` runs in scripts/bench_jitter.sh, in CI
  but not in sign-off, whose bench is built without the option. The same
  holds for ``reset_skew``.
- Sign-off's bench check runs only the design file's twelve runs. The
  ``[[extra_bench]]`` runs (``reset_first``, ``boundary_contention``, the
  channel configuration bench) count for coverage and mutants only.
- No reset clears a memory. The interface specification requires every
  table, centroid and histogram bin to be written before it is read, and the
  bench obeys that rule. The RTL has no initialization sweep.
- The top's clock report reads each channel from its timing view, whose
  latency is 0.25 to 0.33 ns below the channel's own report at slow
  (section Lane clock insertion to the latest sink).
