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

The design is not signed off. Both levels are routed and streamed to GDS,
and both have had a full sign-off run in both modes; what failed is listed
in signoff/pending with its figure. Figures below come from the sign-off
runs recorded in runs/signoff.csv, made on the channel of commit `db3cd3a`
and the top of commit `6f79d7f`, unless a row names another run.

RTL freeze: the RTL is frozen at commit `a409a2b`, from which both layouts
are built. The die outline is 4,169.28 x 1,871.10 um (7.80 mm2, 2.23:1), with
each channel held at 1,989.60 x 824.04 um (216 rows, a core of 1,616,630 um2
that the frozen RTL fills to 53.7% at the start) and the top region at 54% of
its band and spine.

Closed:

- the specification, interface specification and design review, with every
  review finding's test or run in place;
- the reference model and the full-size RTL (TONES = 2, all 18 SRAMs);
- the self-checking testbench: twelve runs, all passing; coverage 100% of
  lines and 99.4% of branches; mutants 27 of 30 (bar 26) and 15 of 20 in
  control logic (bar 14), both in CI;
- constraints for both levels in both modes, every exception with its reason;
- the flow from RTL to GDS at both levels, with scan chains stitched by
  location, clock trees, repair at global route, antenna repair, fill and a
  scripted ECO stage on each routed database; `make all` builds both levels
  and `make signoff` rebuilds them and runs every check;
- sign-off at both levels passes lock, design, bench, coverage, mutants,
  size, structure, equiv, rtl, crossings, placement, macros, grid, routing,
  antenna, power, corners, parasitics, clocks, sdc, constrained and
  exceptions; the channel also passes LVS and IR drop, and both levels
  show no DRC marker;
- the project's own checks, run on the final databases (scan shift through
  every chain, clock insertion and skew, lane capture, flat timing,
  TopMetal2 spacing, four-state reset), each shown failing on a planted
  fault; their results are in the targets table.

Open (each in signoff/pending with its figure):

- setup at the slow corner: the channel misses by 0.455 ns (137 endpoints,
  in the integrator-to-tail-weight and decision arithmetic), the top by
  0.267 ns at the result merge's clock-gate enables and by 0.617 ns at two
  scan outputs in the functional mode; flat across both levels the worst is
  -0.639 ns inside a channel. Hold is met at both levels alone, but flat
  timing finds -0.017 ns at the fast corner on the top's res_data[1]
  output;
- electrical: 67 channel flop outputs over 300 fF at slow; 33 top pins over
  their capacitance limit, 7 antenna diodes over slew and 5 clock buffers
  with fanout 16 at the top;
- gate-level simulation from random start states fails at both levels, and
  the RTL bench fails the same way from those seeds, so the cause lies in
  design or bench state that a random start changes, not in the netlists;
  it is not yet found (the SRAM models also start random, so a run that
  reads a memory before writing it is one candidate);
- the top's static IR drop (1.994% against 1.0%);
- the top's LVS, which takes the channel as clean only once the channel
  signs off;
- clk_core skew over both levels (0.954 ns at slow against 0.8 ns);
- the design is not signed off, and no ECO patch or release exists.

Known weaknesses:

- Three mutants and five control mutants survive. We read each as equivalent
  or within a freedom that the interface specification allows (an idle
  bank read enable, two registers without reset that every reset reloads,
  the order of two boundary recomputes, one read-busy flag, an early-sum
  pass at a window start, the timebase copy's load), but none is proved.
- The lane-reset race in the lane FIFO cannot be shown in RTL simulation;
  the fix is argued structurally in the specification.
- After a lane reset the first queued shot waits for the first frame bit, so
  the first sample after a lane reset is never checked by a decision.
- The build follows file dates, so a stage is redone when its inputs are
  newer, not when their content changes.
- The top was built, repaired and given its ECO on views of the channel
  written after the channel's clock tree in channel-route-3, a run before
  the final channel; only sign-off and the own checks use the final
  channel's views.
- The lane-capture and clock-report checks were changed after their first
  run on the final databases to skip antenna diodes, which they had counted
  as registers and clock sinks; both still fail on their planted faults.

## Targets against results

| target | limit | measured | run |
|---|---|---|---|
| decisions per 16 core cycles | at least 8 | 8 | bench `throughput` |
| decision latency without contention | at most 17 cycles | 15 | bench `latency` |
| centroids and boundary updated before the next 16-sample window | every window | every window of both tones, checked word for word | bench `update_order`, `throughput` |
| outline | about 2.2:1 | 4,169.28 x 1,871.10 um, 2.23:1 | top-route-1 |
| channel utilization at start | 53% | 53.7% of a 1,616,630 um2 core (outline held at freeze) | channel-route-5 |
| top region utilization at start | 55% | 54.0% | top-place-2 |
| setup and hold, both modes, every corner | no violation | channel: setup -0.455 ns at slow (137 endpoints), hold +0.017 ns at fast; top: setup -0.267 ns (11 endpoints) and -0.617 ns at two scan outputs in func, hold +0.024 ns at fast | sign-off, channel-route-5 and top-route-1 |
| lane capture spread | at most 0.6 ns | 0.397 to 0.420 ns at slow over the four lanes (flat at the top), 0.133 ns in the channel alone | own check lane-capture |
| lane clock insertion | at most 4.6 ns | 2.71 to 2.97 ns at slow, top pin to the channel's capture flops | own check clock-report |
| clk_core insertion and skew | at most 5.1 ns and 0.8 ns | insertion 3.70 ns at slow; skew 0.954 ns at slow (open), 0.655 ns at typical and 0.475 ns at fast, over every sink of both levels | own check clock-report |
| static IR drop | at most 2.0% (channel), 1.0% (top) | channel 0.064%; top 1.994% (open) | sign-off ir |
| DRC and LVS | clean | channel: no DRC marker, LVS clean; top: no DRC marker (a DRC run of its own, the channel taken from its own clean DRC; in the full run the deck was killed for memory), LVS open (above) | sign-off drc, lvs |
| TopMetal2 spacing | 5 um between wide lines over 50 um | no wide line on TopMetal2 (93 shapes, none wider than 5 um) | own check tm2-spacing |
| flat timing across both levels | no violation | func: setup -0.639 ns at slow, hold -0.017 ns at fast; shift: setup -0.114 ns at slow, hold -0.023 ns at fast (open) | own check flat-timing |
| power on the workload | no limit set | channel 21.0 mW at typical (sign-off power, workload run) | sign-off power |
| channel cells | estimate 18,000 | 35,406 flat after synthesis | channel-route-5 |
| top cells | estimate 11,000 | 8,839 logic | top-place-1 |

The channel is twice the estimate, mostly in the decision unit and the
mixers (runs/rdo_channel_placement.rst); the function was not cut to reach
the estimate. The locked cell bounds (36,000 and 22,000) are twice the
estimates.

## Building and testing

The test command is `make ci`. It runs the model tests, the testbench through
`signoff run --only lock,design,bench,coverage,mutants`, the four-state
reset check and its failing-input test, the stage-record test
(a two-stage flow through the same rules), the channel's flow through global
placement with the floorplan and scan rule check (and its failing-input
test), and `signoff run --early` at both levels. It takes 15 to 20 minutes.

`make all` builds both levels to GDS; each stage saves a database under
`build/`. `make signoff` does the same, then runs `signoff run` on each level
(into build/signoff/LEVEL) and the project's own checks on the final
databases. It takes several hours. `make own-checks` runs the own checks
alone, once sign-off has extracted the parasitics, and `make own-checks-bad`
shows each failing on a planted fault.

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
