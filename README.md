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

![top level after placement](runs/rdo_top_place_1p47.png)

## Status

This is the trial netlist: the full-size RTL with its specification,
reference model and testbench, constraints for both modes, and both levels
placed. Clock trees, routing, GDS and sign-off of the layouts are open. The
design is not signed off.

## Targets against results

Figures from commit `4375a80` unless the run says otherwise; runs/ has the
records.

| target | limit | measured | run |
|---|---|---|---|
| decisions per 16 core cycles | at least 8 | 8 | bench `throughput` |
| decision latency without contention | at most 17 cycles | 15 | bench `latency` |
| channel placed, setup at slow | WNS no worse than -0.36 ns | -0.115 ns | channel-place-2 |
| top placed, setup at slow | WNS no worse than -0.36 ns | +0.356 ns | top-place-1 |
| channel cells | estimate 18,000 | 36,904 by unit | channel-synth-1 |
| top cells | estimate 11,000 | 8,839 logic | top-place-1 |
| outline | about 2.2:1 | 1.47:1 (open: channel reshape) | top-place-1 |
| setup and hold, both modes, all corners | no violation | open | |
| lane capture spread | at most 0.6 ns | open | |
| lane clock insertion | at most 4.6 ns | open | |
| clk_core insertion and skew | at most 5.1 ns and 0.8 ns | open | |
| static IR drop | at most 3% (2.0% channel, 1.0% top) | open | |

## Building and testing

The test command is `make ci`. It runs the model tests, the testbench through
`signoff run --only lock,design,bench,mutants`, the four-state reset check,
the channel's flow through global placement with the floorplan and scan rule
check (and its failing-input test), and `signoff run --early` at both levels.

`make rdo_channel-place` and `make rdo_top-place` build the levels through
placement; each stage saves a database under `build/`.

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
