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
copies, the spine at the top centre and the band with the two result banks.

## Status

The design is not signed off. Both levels are routed, streamed to GDS and
have had a full sign-off run in both modes at every corner. The channel
misses setup by 0.065 ns on three endpoints and passes every other check
(SIGNOFF OPEN: 28 passed, slack open).
The top meets setup and hold and passes DRC, LVS, IR drop and gate-level
simulation; it misses three capacitance limits, and its levels check waits
on the channel (SIGNOFF OPEN: 28 passed, electrical and levels open). Figures come from the sign-off runs recorded in
runs/signoff.csv: the channel of channel-route-7 (RTL and flow up to commit
`a89a91e`) and the top of top-route-2 (commit `e8c849a`), unless a row
names another run. The top was placed and routed on channel-route-6's views
and signed off with channel-route-7's (same pins and outline).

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

- the specification, interface specification (with what each reset leaves
  in every register and memory), design review, integration notes
  (doc/integration.rst) and the per-lane capture report
  (runs/rdo_lane_capture.rpt);
- the reference model and the full-size RTL (TONES = 2, all 18 SRAMs);
- the self-checking testbench: twelve runs and `reset_first`, all passing,
  also from random start states (gate-level simulation passes all 24 items
  at both levels); coverage 100% of lines and 99.4% of branches; mutants 29
  of 30 (bar 26) and 16 of 20 in control logic (bar 14), in CI;
- `reset_race`, which needs the synchronizer jitter option, passing on
  seeds 1 to 16, and failing on every seed with the status guard removed;
- constraints for both levels in both modes, every exception with its
  reason;
- the flow from RTL to GDS at both levels, with wire RC fitted to the kit's
  extraction, scan chains stitched by location, clock trees balanced across
  both levels, repair at global route, antenna repair, fill and a scripted
  two-round ECO on the routed channel; a stage is redone when its inputs'
  content changes; `make all`, `make signoff`, `make handoff`;
- channel sign-off: every check but setup passes, among them DRC, LVS,
  equivalence, RTL match, crossings, electrical, IR drop (0.064%) and
  gate-level simulation;
- top sign-off: setup (+0.162 ns) and hold (+0.057 ns) met, DRC, LVS,
  IR drop (0.09% on VDD, 0.12% on VSS, from 1.994%), gate-level simulation,
  equivalence, crossings and clocks among the passing checks;
- the project's own checks, each shown failing on a planted fault, pass
  except the two listed below.

Open (each in signoff/pending with its figure, cause and attempts):

- channel setup at slow: -0.065 ns on three endpoints from
  `u_config.queue[76]` into the decision unit's copy banks, where a
  single-strength queue register drives 123 fF into the copy decode;
- the top's capacitance limit on three pins at slow: two configuration
  write-data registers that drive all four channels (worst `cfg_wdata[10]`
  at 712.5 fF against 600) and one result-bank output (65.4 fF against the
  SRAM's 64 fF);
- the top's levels check, which needs a passing channel run;
- clk_core skew over both levels: 0.914 ns at slow against 0.8 ns (typical
  and fast pass), widened by the channel's useful skew at its products'
  clock gate;
- flat timing: setup -0.239 ns at slow in func inside a channel, on the same
  path as the channel's own miss; hold and shift now pass.

Known weaknesses:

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
- The top was placed, routed and repaired on channel-route-6's views and
  relinked to channel-route-7's abstract for sign-off. The abstracts differ
  only in one obstruction edge, 0.6 um smaller in channel-route-7.
- The final channel database took three ECO rounds (the third added the
  SRAM-driver, clock-clone and margin steps, after timing repair), while the
  committed flow runs two rounds with those steps ahead of timing repair. No
  clean `make all` has been run with the final scripts.
- The ECO's capacitance and setup margins (20% and 0.10 ns) stand for
  sign-off reading slow-corner loads 12% above the flow's extraction; the
  flow does not itself scale its extraction by corner.

## Targets against results

| target | limit | measured | run |
|---|---|---|---|
| decisions per 16 core cycles | at least 8 | 8 | bench `throughput` |
| decision latency without contention | at most 17 cycles | 15 | bench `latency` |
| centroids and boundary updated before the next 16-sample window | every window | every window of both tones, checked word for word | bench `update_order`, `throughput` |
| outline | about 2.2:1 | 4,169.28 x 1,871.10 um, 2.23:1 (channel 1,989.60 x 824.04 um) | top-route-2, channel-route-7 |
| channel utilization at start | 53% | 54.0% of a 1,616,630 um2 core with the floorplan's 22% allowance for growth (46.5% of cells and SRAMs alone), 59.4% at the end | channel-route-7 |
| top region utilization at start | 55% | 54.0% | top-place-2 |
| setup and hold, both modes, every corner | no violation | channel: setup -0.065 ns at slow (3 endpoints, open), hold +0.054 ns; top: setup +0.162 ns, hold +0.057 ns | sign-off, channel-route-7 and top-route-2 |
| lane capture spread | at most 0.6 ns | 0.267 to 0.400 ns at slow over the four lanes (flat, both levels with their own parasitics), 0.061 ns in the channel alone | own check lane-capture, runs/rdo_lane_capture.rpt |
| lane clock insertion | at most 4.6 ns | 2.64 to 2.84 ns at slow, top pin to the channel's lane sinks | own check clock-report |
| clk_core insertion and skew | at most 5.1 ns and 0.8 ns | insertion 4.72 ns at slow; skew 0.914 ns at slow (open), 0.627 ns at typical, 0.475 ns at fast over every sink of both levels; 0.493 ns at slow inside the channel | own check clock-report |
| static IR drop | at most 2.0% (channel), 1.0% (top) | channel 0.059% (VDD), 0.064% (VSS); top 0.09% (VDD), 0.12% (VSS) | sign-off ir |
| DRC and LVS | clean | channel: no DRC marker, LVS clean; top: no DRC marker (19 minutes, the channels taken from their own clean run, density not checked), LVS clean with the channel as a checked black box | sign-off drc, lvs |
| TopMetal2 spacing | 5 um between wide lines over 50 um | no wide line on TopMetal2 (93 shapes, none wider than 5 um) | own check tm2-spacing |
| flat timing across both levels | no violation | func: setup -0.239 ns at slow (open), hold +0.006 ns at fast; shift: setup +0.940 ns, hold met | own check flat-timing |
| power on the workload | no limit set | channel 21.9 mW; the whole block 104.8 mW (each channel counted with its own run) at typical | sign-off power |
| channel cells | estimate 18,000 | 35,801 flat after synthesis | channel-route-7 |
| top cells | estimate 11,000 | 9,386 after synthesis | top-route-2 |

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
databases. It takes several hours. `make own-checks` runs the own checks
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
