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

![channel partition, routed](runs/rdo_channel_routed.png)

The picture is the routed channel partition (1,989.60 x 824.04 um).

## Status

Closed: the specification, interface specification and design review; the
reference model; the full-size RTL (TONES = 2, all 18 SRAMs); the
self-checking testbench (twelve runs, all passing, coverage above 90%);
constraints for both levels in both modes; the flow through placement at
both levels within 5% of the period; the project's own checks, each shown
failing on a planted fault; CI.

Open: the mutant score (25 of 30 against a bar of 26, listed in
signoff/pending); timing closure after routing at both levels (the channel
is routed and streamed to GDS, DRC and LVS clean, but misses setup by
0.869 ns, and the top has
its clock tree but is not routed); clock insertion over both levels (4.70 to
5.69 ns at slow against 5.1 ns); antenna repair, power and IR drop; DRC and LVS of the top;
a full sign-off run of either level. RTL is not frozen. The design is not
signed off.

## Targets against results

Figures come from the runs named, whose commits runs/index.rst gives; the
bench figures come from commit `1d9e787`.

| target | limit | measured | run |
|---|---|---|---|
| decisions per 16 core cycles | at least 8 | 8 | bench `throughput` |
| decision latency without contention | at most 17 cycles | 15 | bench `latency` |
| centroids and boundary updated before the next 16-sample window | every window | every window of both tones, checked word for word | bench `update_order`, `throughput` |
| channel placed, setup at slow | WNS no worse than -0.36 ns | -0.011 ns | channel-place-3 |
| top placed, setup at slow | WNS no worse than -0.36 ns | +0.101 ns | top-place-2 |
| outline | about 2.2:1 | 4,169.28 x 1,871.10 um, 2.23:1 | top-place-2 |
| channel utilization at start | 53% | 53% of a 1,616,630 um2 core, 51.7% placed | channel-place-3 |
| top region utilization at start | 55% | 54.0% | top-place-2 |
| setup and hold, both modes, every corner | no violation | channel routed: setup -0.869 ns, hold +0.050 ns at sign-off; top open | channel-route-1 |
| lane capture spread | at most 0.6 ns | 0.209 ns (placed top, estimated parasitics) | own check, placed |
| lane clock insertion | at most 4.6 ns | 2.33 to 2.58 ns at slow (top tree) | top-cts-9 |
| clk_core insertion and skew | at most 5.1 ns and 0.8 ns | 4.70 to 5.69 ns, 0.99 ns spread at slow (open) | top-cts-9 |
| static IR drop | at most 3% (2.0% channel, 1.0% top) | not measured | |
| channel cells | estimate 18,000 | 36,904 by unit, 33,278 flat | channel-synth-1 |
| top cells | estimate 11,000 | 8,839 logic | top-place-1 |

The channel is twice the estimate, mostly in the decision unit and the
mixers (runs/rdo_channel_placement.rst); the function was not cut to reach
the estimate.

## Building and testing

The test command is `make ci`. It runs the model tests, the testbench through
`signoff run --only lock,design,bench,mutants`, the four-state reset check,
the channel's flow through global placement with the floorplan and scan rule
check (and its failing-input test), and `signoff run --early` at both levels.

`make rdo_channel-final` builds the channel to GDS and `make rdo_top-place`
the top through placement; each stage saves a database under `build/`.
`make own-checks` runs the project's own checks on the final databases (scan
shift through every chain, clock insertion and skew, lane capture spread,
flat timing, TopMetal2 spacing), and `make xcheck` the four-state reset
check. `make signoff`, the whole rebuild with every sign-off run, is not
written yet.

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
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface specification, design review |
| runs/ | run table, run records, pictures |
| scripts/ | the project's own checks and CI |
