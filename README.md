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

The picture is the routed top of top-route-4 (4,169.28 x 1,871.10 um) with
its four channel copies, the spine at the top centre and the band with the
two result banks.

## Status

Release 1.0 is commit `d3f74a3`, tagged `release-1.0`, on which CI passed. Its sign-off databases are the channel of channel-eco-2 and the
top of top-route-4, and `signoff run --release` gives SIGNOFF PASS on both,
the channel at commit `c68e6ef` with 30 checks passed and the top at
`47caad3` with 31, the levels check included (runs/rdo_channel_closure.rst and
runs/rdo_top_closure.rst). Figures in this file come from those runs and the
own checks on the same databases, unless a row names another run.

The design is not signed off in full, for two reasons:

- The project's flat timing check fails by 0.183 ns at slow inside a
  channel, on a path that sign-off passes at +0.030 ns. Sign-off times cells
  with the flow platform's Liberty (revision 0.1.3), the flat check and the
  flow with the kit's (revision 0.1.4), whose delays are 1 to 4% longer a
  stage.
- The signed-off channel is channel-route-7's database through four ECO
  rounds, the first three made while the flow still changed and the fourth a
  sizing round by the committed script. One `make signoff` from a clean
  checkout (channel-route-8 and top-route-5, whose stage records match the
  release commit) gives SIGNOFF FAIL for the channel: 29 checks pass, and
  setup misses by 0.206 ns at slow (runs/rdo_channel_closure.rst). Its top,
  top-route-5, gives SIGNOFF FAIL with 29 checks passed: levels fails on
  that channel, and record on the excepted endpoints (1,090 against 1,082)
  and on a core area recorded before top-route-3 (runs/rdo_top_closure.rst).
  Its own checks: scan shift, clock report (clk_core skew 0.701 ns at slow),
  lane capture, TopMetal2 spacing and the channel's floorplan rules pass;
  flat timing fails (-0.412 ns on the same products path), and the top's
  floorplan rules failed on the chains' `test_mode` gates, since that
  checkout predates the rule's fix (`47caad3`).

RTL freeze: the RTL was frozen at commit `a409a2b` with the die outline
4,169.28 x 1,871.10 um (7.80 mm2, 2.23:1) and each channel at 1,989.60 x
824.04 um (216 rows). Closure changed it where the reports called for it,
each change the same in every cycle outside reset and each with its bench
run: clock gates that also open in reset (so that registers behind them
reset from any power-up state), the tail multiplier's operand select and a
shot's length checks registered a cycle early, one copy of the decision
unit's operand selects for each operand, and the result merge's drop-count
gate enabled from registers. Both outlines are unchanged, and the locked
limits hold them as goals.

Closed:

- sign-off of both levels in both modes at every corner, release bars
  included: setup, hold, electrical, clocks, DRC, LVS, IR drop, equivalence,
  crossings, gate-level simulation from random starts, coverage and mutants;
- the specification, interface specification (with what each reset leaves
  in every register and memory), design review, integration notes
  (doc/integration.rst) and the per-lane capture report
  (runs/rdo_lane_capture.rpt);
- the reference model and the full-size RTL (TONES = 2, all 18 SRAMs);
- the self-checking testbench: twelve runs and `reset_first`, all passing,
  also from random start states (gate-level simulation passes all 24 items
  at both levels); coverage 100% of lines and 99.6% of branches in the
  channel, 99.7% in the top; mutants 28 of 30 (bar 26) and 14 of 20 in the
  channel's control logic, 16 of 20 in the top's (bar 14);
- `reset_race`, which needs the synchronizer jitter option, passing on
  seeds 1 to 16, and failing on every seed with the status guard removed;
- constraints for both levels in both modes, every exception with its
  reason;
- the flow from RTL to GDS at both levels, with wire RC fitted to the kit's
  extraction, scan chains stitched by location, clock trees balanced across
  both levels, repair at global route, antenna repair, fill, three scripted
  ECO rounds on the routed channel and one on the top, each reading the
  extraction with sign-off's corner scale; a stage is redone when its
  inputs' content changes; `make all`, `make signoff`, `make handoff`;
- the project's own checks, each shown failing on a planted fault: scan
  shift (9 of 9 and 46 of 46), clock report, lane capture, TopMetal2
  spacing and the floorplan rules of both levels pass; flat timing fails.

Open (in signoff/pending with figure, cause and attempts):

- flat timing: setup -0.183 ns at slow in func inside a channel, from
  `u_decision.operand_select_copy_projection[6]` into
  `u_decision.u_products.high_q[22]`, which sign-off reads at +0.030 ns on
  the older Liberty; hold (+0.033 ns at fast) and shift pass.

Also open, outside the pending list, since the signed-off channel passes:

- the clean rebuild's channel setup, -0.206 ns at slow on the same products
  path (channel-route-8). Its route read -0.456 ns on the flow's timing, and
  two sizing rounds after one full round reached -0.453 ns.

Known weaknesses:

- Sign-off and the flow read different revisions of the kit's cell Liberty
  (above), so the flow's slack reads about 0.2 ns below sign-off's on the
  channel's worst path. The project has not changed sign-off's choice of
  Liberty.
- Four control mutants and one mutant survive without a proof: the order of
  two boundary recomputes (30, 105), a read-busy flag that the decoder never
  tests (100), a register without reset that every reset reloads (102) and
  the timebase copy's load (109). Each is argued, not proved.
- The SBY proof that the result bank's idle read enable is equivalent
  (tests/formal/result_bank_read) ended PASS in 75 and 83 s in two runs,
  then ran 20 minutes without a result on a loaded machine, and timed out at
  300 s in CI. An undecided proof is no proof, so that mutant counts as
  unproved and the proof is out of CI; its failing-input variant does fail.
- The lane-reset race (design review S3) shows only with the synchronizer
  jitter option, so `reset_race` runs in `scripts/bench_jitter.sh`, in CI
  but not in sign-off, whose bench is built without the option.
- No reset clears a memory. The interface specification requires every
  table, centroid and histogram bin to be written before it is read, and the
  bench obeys that rule; the RTL has no initialization sweep.

## Targets against results

| target | limit | measured | run |
|---|---|---|---|
| decisions per 16 core cycles | at least 8 | 8 | bench `throughput` |
| decision latency without contention | at most 17 cycles | 15 | bench `latency` |
| centroids and boundary updated before the next 16-sample window | every window | every window of both tones, checked word for word | bench `update_order`, `throughput` |
| outline | about 2.2:1 | 4,169.28 x 1,871.10 um, 2.23:1 (channel 1,989.60 x 824.04 um) | top-route-4, channel-eco-2 |
| channel utilization at start | 53% | 54.0% of a 1,616,630 um2 core with the floorplan's 22% allowance for growth (46.5% of cells and SRAMs alone), 59.4% at the end | channel-route-7 |
| top region utilization at start | 55% | 54.0% | top-place-2 |
| setup and hold, both modes, every corner | no violation | channel: setup +0.030 ns at slow, hold +0.054 ns at fast; top: setup +0.086 ns, hold +0.054 ns | sign-off, channel-eco-2 and top-route-4 |
| lane capture spread | at most 0.6 ns | 0.309 to 0.427 ns at slow over the four lanes (flat, both levels with their own parasitics), 0.061 ns in the channel alone | own check lane-capture, runs/rdo_lane_capture.rpt |
| lane clock insertion | at most 4.6 ns | 2.62 to 2.97 ns at slow, top pin to the channel's lane sinks | own check clock-report |
| clk_core insertion and skew | at most 5.1 ns and 0.8 ns | insertion 4.59 ns at slow; skew 0.616 ns at slow, 0.397 ns at typical, 0.305 ns at fast over every sink of both levels; 0.490 ns at slow inside the channel | own check clock-report |
| static IR drop | at most 2.0% (channel), 1.0% (top) | channel 0.059% (VDD), 0.064% (VSS); top 0.096% (VDD), 0.112% (VSS) | sign-off ir |
| DRC and LVS | clean | channel: no DRC marker, LVS clean; top: no DRC marker (the channels taken from their own clean run, density not checked), LVS clean with the channel as a checked black box | sign-off drc, lvs |
| TopMetal2 spacing | 5 um between wide lines over 50 um | no wide line on TopMetal2 | own check tm2-spacing |
| flat timing across both levels | no violation | func: setup -0.183 ns at slow (open), hold +0.033 ns at fast; shift: setup +0.996 ns, hold +0.033 ns | own check flat-timing |
| power on the workload | no limit set | channel 21.87 mW; the whole block 103.9 mW (each channel counted with its own run) at typical | sign-off power |
| channel cells | estimate 18,000 | 35,801 flat after synthesis | channel-route-7 |
| top cells | estimate 11,000 | 9,386 after synthesis | top-route-4 |

The channel is twice the estimate, mostly in the decision unit and the
mixers (runs/rdo_channel_placement.rst); the function was not cut to reach
the estimate. The locked cell bounds (36,000 and 22,000) are twice the
estimates.

## Building and testing

The test command is `make ci`. It runs the model tests, the testbench through
`signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check and its
failing-input test, the stage-record test (a two-stage flow through the same
rules), the channel's flow through global placement with the floorplan and
scan rule check (and its failing-input test), and `signoff run --early` at
both levels. It takes 15 to 20 minutes. Among them, `make bench-jitter`
(`scripts/bench_jitter.sh`) runs `reset_lane`, `reset_all` and `reset_race`
with random synchronizer latency on eight seeds, in about two and a half
minutes on two cores (`JITTER_JOBS=2`), and `make bench-jitter-bad` shows
`reset_race` failing with the status guard removed.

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
