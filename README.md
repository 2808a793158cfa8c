# Tourmalet-RDO

Tourmalet-RDO is the Pauli-spin-blockade readout integrator of a spin-qubit
controller, built in IHP SG13G2 at 140 MHz. It takes four forwarded-clock ADC
lanes (12-bit samples at 125 MS/s), demodulates two readout tones per lane,
integrates each tone over a programmed window of 16 to 4,096 samples with a
relaxation-tail correction, decides singlet or triplet by projection onto the
normal between two centroids, adapts the centroids by an online k-means step,
and returns decisions and read-back words on a 64-bit result stream. It is
configured in-band over a 32-bit command stream.

The block has two levels: the channel partition `rdo_channel`, hardened once
and placed four times, and the top `rdo_top` with the command decoder, shot
schedulers, result merge and a 512-word result buffer. It holds 18 SRAMs.

![top, routed](runs/rdo_top_routed.png)

The picture is the routed top (4,169.28 x 1,871.10 um) with its four channel
copies, the spine at the top centre and the band with the two result banks,
as the flow's picture stage writes it (build/rdo_top/6_final.png). It was
taken from top-route-7, whose layout top-route-8 repeats exactly.

## Status

Both levels are signed off from one `make -j2 signoff NUM_THREADS=8` on a
clean checkout of commit `02f9600` (runs channel-route-11 and top-route-8,
runs/rdo_top_closure.rst): SIGNOFF PASS for `rdo_channel` with 29 checks and
for `rdo_top` with 30 checks (levels included), every own check passing, and
`make signoff: pass`. `signoff run --release` on the same databases gives
SIGNOFF PASS at both levels. Release 1.1 is the commit tagged `release-1.1`.
The commits after `02f9600` add tests and proofs, change documents and
records, and make the stage records ignore the order of their inputs; none
of them changes an input of a flow stage or the sign-off configuration.

- Channel, channel-route-11: setup +0.314 ns at slow, hold +0.057 ns at
  fast, 21.06 mW on the workload, mutants 28 of 30 and 15 of 20 in control
  logic.
- Top, top-route-8: setup +0.195 ns at slow, hold +0.048 ns at fast, port
  skew 0.196 ns at slow, mutants 26 of 30 and 16 of 20 in control logic.
- Own checks on these databases: scan shift (46 of 46), clock report
  (clk_core skew 0.517 ns at slow over both levels), lane capture (36 of
  36), flat timing (func setup +0.122 ns at slow, hold +0.011 ns at fast),
  TopMetal2 spacing and the floorplan rules of both levels.
- `make handoff` on these databases wrote the 22 views of both levels with
  their manifest and read each back, and `make lane-report` wrote
  runs/rdo_lane_capture.rpt from them.

Every figure equals that of channel-route-10 and top-route-7, the runs that
first closed the changed design (the channel from a clean checkout of
`99ae702`, the top by its changed finish stage on top-route-6's routed
database); the flow repeats exactly at a fixed thread count. The record
check of each level compares the run with runs/signoff.csv, written by
`signoff --record` on those databases (commits `0b0a480` and `a6b9ee3`).

Release 1.0 is commit `d3f74a3`, tagged `release-1.0`: the channel of
channel-eco-2 and the top of top-route-4, each SIGNOFF PASS with
`--release`, with flat timing open (-0.183 ns) and a clean rebuild at that
commit failing the channel's setup by 0.206 ns (channel-route-8). Release
1.1 differs from it in:

- the decision unit registers the selected operands of its shared
  multipliers, which took the products path from -0.206 ns to the channel's
  +0.314 ns and made the clean rebuild close. Decision latency is now 16 of
  the 17 cycles allowed (specification, Pipeline and latency);
- a window takes its boundary in the cycle after it ends (on the tail's
  `x_load`), which keeps the worst contention within schedule with the
  longer pipeline; `boundary_contention` runs the worst case found, with
  2 cycles to spare;
- the top's ECO moves a late clock gate up its zone's tree, gives a buffer
  that still breaks the antenna rule a larger input, and stops on any
  antenna violation left;
- flat timing across both levels passes;
- new tests, each in CI with its planted fault: the channel's configuration
  port alone (`bench-cfg`), core reset release skew between the top and the
  channels (`bench-skew`), the channel's ports through core resets
  (`bench-core-reset`), table writes that hold the lane FIFO
  (`bench-table-hold`), the boundary turn under a centroid write stream
  (`bench-turn`), and SBY proofs on mutation survivors (`make formal`).
  The lane FIFO's never-full proof (`make formal-fifo-never-full`, about
  11 minutes) and its planted faults run outside CI.

RTL freeze: the RTL was frozen at commit `a409a2b` with the die outline
4,169.28 x 1,871.10 um (7.80 mm2, 2.23:1) and each channel at 1,989.60 x
824.04 um (216 rows). Closure changed it where the reports called for it,
each change with its bench run: clock gates that also open in reset (so that
registers behind them reset from any power-up state), the tail multiplier's
operand select and a shot's length checks registered a cycle early, one copy
of the decision unit's operand selects for each operand, the result merge's
drop-count gate enabled from registers, and the two changes above, which are
the only ones that change behaviour outside reset. Both outlines are
unchanged, and the locked limits hold them as goals.

Closed:

- sign-off of both levels in both modes at every corner, release bars
  included: setup, hold, electrical, clocks, DRC, LVS, IR drop, equivalence,
  RTL match, crossings, gate-level simulation from random starts, coverage
  and mutants, from one clean `make signoff` (channel-route-11 and
  top-route-8);
- the specification, interface specification (with what each reset leaves
  in every register and memory), design review, integration notes
  (doc/integration.rst) and the per-lane capture report
  (runs/rdo_lane_capture.rpt);
- the reference model and the full-size RTL (TONES = 2, all 18 SRAMs);
- the self-checking testbench: twelve runs and `reset_first` and
  `boundary_contention`, all passing, also from random start states
  (gate-level simulation passes all 24 items at both levels); coverage 100%
  of lines and 99.6% of branches in the channel; mutants 28 of 30 (bar 26)
  and 15 of 20 in the channel's control logic, 26 of 30 and 16 of 20 at
  the top (channel-route-11, top-route-8);
- an answer to every survivor of both mutation samples (below);
- `reset_race` with the synchronizer jitter option, `reset_skew` with the
  top's reset synchronizer forced a cycle early or late, the channel
  configuration bench, the core reset bench, the table-hold bench and the
  boundary-turn bench, each passing on the design and failing on its
  planted fault;
- constraints for both levels in both modes, every exception with its
  reason;
- the flow from RTL to GDS at both levels, with wire RC fitted to the kit's
  extraction, scan chains stitched by location, clock trees balanced across
  both levels, repair at global route, antenna repair, fill, three scripted
  ECO rounds on the routed channel and one on the top, each reading the
  extraction with sign-off's corner scale; a stage is redone when its
  inputs' content changes; `make all`, `make signoff`, `make handoff`;
- the project's own checks, each shown failing on a planted fault.

Open:

- Nothing in signoff/pending, and no target missed.
- Flat hold at fast is +0.011 ns, met but thin.
- The sign-off run of release 1.1 was made at `02f9600`, not at the tagged
  commit. The commits between them change no flow stage input and no
  sign-off configuration (above), and a `make -n all` at the tagged commit
  in that run's build finds every stage record up to date.

Known weaknesses:

- Sign-off and the flow read different revisions of the kit's cell Liberty:
  sign-off the flow platform's copy (revision 0.1.3), the flow and the flat
  check the kit's own (revision 0.1.4), whose delays are 1 to 4% longer a
  stage. The flow therefore closes against the slower of the two. The
  project has not changed sign-off's choice of Liberty.
- Survivors of the mutation runs, each answered by a project test or proof
  that sign-off's mutation run does not include, so its figures above stay
  as they are:

  | sample | survivor | answer |
  |---|---|---|
  | top | projection tone never reset, early clear, result bank idle read, tail `y_valid` never reset | SBY proofs of equivalence (`make formal`) |
  | top | read-busy value, timebase copy's load | killed by `bench-cfg` and `bench-skew` |
  | channel | core reset synchronizer's test bypass, `cfg_rvalid` and `second_pending` never reset | killed by `bench-core-reset` |
  | channel | lane FIFO half-full flag | killed by `bench-table-hold` |
  | channel | boundary turn held at tone 1 | killed by `bench-turn` |
  | channel | lane FIFO full flag in one entry's write enable | proved never to matter while the lane clock is no faster than `clk_core` (`make formal-fifo-never-full`, outside CI) |
  | top (two), channel (one) | a boundary request kept after its grant, an extra boundary grant | SBY proofs that every boundary a window reads is stored as in the design, outside the five cycles in which a write meets a window's end, where the interface specification allows both outcomes |

  The boundary-order answer is two proofs on the decision unit alone,
  joined by an argument written beside them, not one proof of output
  equivalence; its model of the windows is looser than the shared sample
  stream. The never-full proof rests on the lane clock being no faster than
  `clk_core`, which the requirements' 125 MHz against 140 MHz gives.
- With a lane clock as fast as `clk_core`, table writes of a tone wait until
  its shots end (`bench-table-hold`, lane at 7.1428 ns); the specification
  now says so. At the required 125 MHz they wait a few cycles at most.
- The lane-reset race (design review S3) shows only with the synchronizer
  jitter option, so `reset_race` runs in `scripts/bench_jitter.sh`, in CI
  but not in sign-off, whose bench is built without the option. The same
  holds for `reset_skew`.
- Sign-off's bench check runs only the design file's twelve runs; the
  `[[extra_bench]]` runs (`reset_first`, `boundary_contention`, the channel
  configuration bench) count for coverage and mutants only.
- No reset clears a memory. The interface specification requires every
  table, centroid and histogram bin to be written before it is read, and the
  bench obeys that rule; the RTL has no initialization sweep.

## Targets against results

| target | limit | measured | run |
|---|---|---|---|
| decisions per 16 core cycles | at least 8 | 8 | bench `throughput` |
| decision latency without contention | at most 17 cycles | 16 | bench `latency` |
| centroids and boundary updated before the next 16-sample window | every window | every window of both tones, checked word for word; 2 cycles to spare in the worst contention found | bench `update_order`, `throughput`, `boundary_contention` |
| outline | about 2.2:1 | 4,169.28 x 1,871.10 um, 2.23:1 (channel 1,989.60 x 824.04 um) | top-route-8, channel-route-11 |
| channel utilization at start | 53% | 54.0% of a 1,616,630 um2 core with the floorplan's 22% allowance for growth (46.5% of cells and SRAMs alone), 57.2% at the end | channel-route-7, channel-route-11 |
| top region utilization at start | 55% | 54.0% | top-place-2 |
| setup and hold, both modes, every corner | no violation | channel: setup +0.314 ns at slow, hold +0.057 ns at fast; top: setup +0.195 ns, hold +0.048 ns | sign-off, channel-route-11 and top-route-8 |
| lane capture spread | at most 0.6 ns | 0.360 to 0.450 ns at slow over the four lanes (flat, both levels with their own parasitics) | runs/rdo_lane_capture.rpt, own check lane-capture, top-route-8 |
| lane clock insertion | at most 4.6 ns | 2.51 to 2.82 ns at slow, top pin to the channel's capture flops | runs/rdo_lane_capture.rpt |
| clk_core insertion and skew | at most 5.1 ns and 0.8 ns | insertion 4.19 ns at slow; skew 0.517 ns at slow, 0.347 ns at typical, 0.298 ns at fast over every sink of both levels; 0.378 ns at slow inside the channel | own check clock-report, top-route-8 |
| port skew of clk_core at the port registers | at most 0.5 ns | top: 0.196 ns at slow, 0.102 ns at typical, 0.079 ns at fast (0.584 ns at slow in top-route-6); the channel passes | sign-off clocks, top-route-8 |
| static IR drop | at most 2.0% (channel), 1.0% (top) | channel 0.052% (VDD), 0.059% (VSS); top 0.117% (VDD), 0.106% (VSS) | sign-off ir |
| DRC, LVS and antennas | clean | channel: no DRC marker, LVS clean, no antenna violation; top: no DRC marker, LVS clean with the channel as a checked black box, no antenna violation (2 nets in top-route-6) | sign-off drc, lvs, antenna, top-route-8 |
| TopMetal2 spacing | 5 um between wide lines over 50 um | no wide line on TopMetal2 | own check tm2-spacing |
| flat timing across both levels | no violation | func: setup +0.122 ns at slow, hold +0.011 ns at fast; shift: setup +0.794 ns at slow, hold +0.011 ns at fast | own check flat-timing, top-route-8 |
| power on the workload | no limit set | channel 21.06 mW; the whole block 101.3 mW (each channel counted with its own run) at typical | sign-off power, top-route-8 |
| channel cells | estimate 18,000 | 34,921 flat after synthesis | channel-route-11 |
| top cells | estimate 11,000 | 9,386 after synthesis | top-route-8 |

The channel is twice the estimate, mostly in the decision unit and the
mixers (runs/rdo_channel_placement.rst); the function was not cut to reach
the estimate. The locked cell bounds (36,000 and 22,000) are twice the
estimates.

## Building and testing

The test command is `make ci`. It runs the model tests, the testbench through
`signoff run --only lock,design,bench,coverage,mutants`, the four-state reset
check, the synchronizer jitter runs (`make bench-jitter`: `reset_lane`,
`reset_all` and `reset_race` with random synchronizer latency on eight
seeds), the channel benches (`make bench-cfg`, `bench-turn`,
`bench-core-reset`, `bench-table-hold`), the reset release skew run
(`make bench-skew`), the SBY proofs on mutation survivors (`make formal`),
the stage-record test (a two-stage flow through the same rules), the
channel's flow through global placement with the floorplan and scan rule
check, and `signoff run --early` at both levels. Each of the project's own
tests has a failing-input twin that CI runs too (`make bench-jitter-bad`,
`bench-cfg-bad`, `bench-turn-bad`, `bench-skew-bad`, `bench-core-reset-bad`,
`bench-table-hold-bad`, `formal-bad`, `xcheck-bad`, `check-floorplan-bad`).
CI took 27 minutes of steps on a clean checkout of `9dfe4ab`, on a machine
that was running the flow at the same time. `make formal-fifo-never-full`
and `formal-fifo-never-full-bad` (about 12 minutes together) run outside CI.

`make all` builds both levels to GDS; each stage saves a database under
`build/`. `make signoff` does the same, then runs `signoff run` on each level
(into build/signoff/LEVEL) and the project's own checks on the final
databases. It takes several hours; with `make -j2 signoff` the channel is
signed off while the top is built, and `SIGNOFF_ARGS=--release` applies the
release bars. `make own-checks` runs the own checks
alone, once sign-off has extracted the parasitics, and `make own-checks-bad`
shows each failing on a planted fault. `make lane-report` writes the
per-lane capture report and `make handoff` the views that chip integration
receives (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, with a
manifest) into build/handoff.

Each stage keeps build/BLOCK/STAGE.inputs beside its database, with the
sha256 of every input of its last good run (scripts, constraints, kit files
and the databases before it) and of NUM_THREADS and the tool version. A stage
is up to date when its output exists and this record matches its inputs as
they are now, so file dates never decide, and a stage whose output changes
redoes the stages after it. A build made before the records existed is taken
over once with `make -n all ADOPT_RECORDS=1`, which records the present
inputs of every stage that has no record.

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench |
| model/ | the bit-accurate reference model and the case generator |
| tests/ | generated bench cases and the project's own check tests |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow: common library, stage scripts, per-level files |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface specification, design review |
| runs/ | run table, run records, pictures, sign-off record |
| scripts/ | the project's own checks and CI |
