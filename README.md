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
Release 2.0 floorplans both levels at the specified starting utilization: a
channel of 1,863.84 x 778.68 um in a die of 3,917.76 x 1,780.38 um (2.20:1).
Revision 2.1, on main, mends four faults of release 2.0's RTL in the same
outline; its layout is made but not yet signed off (section Status).

![The routed top of revision 2.0: four channel copies, the spine at the top centre and the band with the two result banks](runs/rdo_top_routed_r2.png)

## Targets against results

The table is release 2.0's, the last release signed off at both levels.
Revision 2.1's figures are in the section Status. Every figure comes from the
release run of revision 2.0: a clean checkout
of commit `87af66c` built both levels with
`make -j2 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` (channel-route-13),
and the same checkout, moved to the top's two ECO fixes, redid the top's
finish stage and everything after it (top-route-11, commit `00b3c20`,
release 2.0). Slack is at the slow corner for setup and the fast corner for
hold, both modes, with 5% derates. The record Revision 2.0 closure tells the
run, and Release 1.1 against release 2.0 compares both releases.

| target | limit | measured | from |
|---|---|---|---|
| decisions per 16 core cycles | at least 8 | 8 | bench `throughput` |
| decision latency without contention | at most 17 cycles | 16 cycles | bench `latency` |
| centroids and boundary updated before the next 16-sample window | every window | every window in every bench | benches `update_order`, `throughput`, `boundary_contention` |
| outline | about 2.2:1; die area at most 1,460,000 um2 (channel) and 7,000,000 um2 (top) | channel 1,863.84 x 778.68 um (1,451,336 um2), top 3,917.76 x 1,780.38 um (6,975,102 um2, 2.20:1) | sign-off goals, floorplan rules |
| channel utilization at the floorplan | 53% (cells after scan replacement and SRAMs over the core) | 52.5% (65.0% at the end) | floorplan rules |
| top region utilization at the floorplan | at most 55%; 51.8% derived from the band and spine | 51.8% (66.4% at the end) | floorplan rules |
| plain channel between the southern partitions | at most 30 um | 19.68 um | floorplan rules |
| pins | wide interfaces on the north edge in the required order; clock, reset and scan on the west edge | as required | floorplan rules |
| setup, both modes, every corner, 5% derates | no violation | channel +0.247 ns, top +0.108 ns | sign-off slack |
| hold, both modes, every corner | no violation | channel +0.044 ns, top +0.048 ns | sign-off slack |
| command and result port budgets | 3.2 ns each, against the mean clk_core arrival | met at both levels (sign-off slack) | sign-off sdc, slack |
| port skew of clk_core at the port registers | at most 0.5 ns | channel 0.187 ns, top 0.122 ns (func, slow) | sign-off clocks |
| lane capture spread, every corner | at most 0.6 ns | 0.388 ns at slow (lane 1), 0.229 ns at typ, 0.142 ns at fast | own check lane-capture, runs/rdo_lane_capture.rpt |
| lane clock insertion, every sink, every corner | at most 4.6 ns | 2.549 ns at slow (lane 1, at `u_channel1/u_lane_fifo.storage[165]`); 2.337 to 2.481 ns to the capture flops | own check clock-report |
| clk_core insertion over both levels, every corner | at most 5.1 ns | 4.262 ns in func and 4.319 ns in shift, at slow | own check clock-report |
| clk_core skew over both levels, every corner | at most 0.8 ns | 0.644 ns in func and 0.701 ns in shift, at slow | own check clock-report |
| static IR drop | at most 3% per rail, shared as 2.0% (channel) and 1.0% (top) | channel 0.056% (VDD) and 0.057% (VSS), top 0.169% and 0.128% | sign-off ir |
| DRC, LVS and antennas | clean, no waiver | clean at both levels | sign-off drc, lvs, antenna |
| slew, capacitance and fanout | no violation | clean at both levels | sign-off electrical |
| TopMetal2 spacing | 5 um between wide lines over 50 um | no violation (89 TopMetal2 shapes, none wider than 5 um) | own check tm2-spacing |
| flat timing across both levels | no violation, no timed driver without parasitics | func setup +0.012 ns at slow and hold +0.026 ns at fast, on the kit's Liberty; no timed driver without parasitics | own check flat-timing |
| scan shift | every chain | 46 of 46 checks at the top, 9 of 9 in the channel | own check scan-shift |
| coverage and mutants | sign-off's bars (lines and branches 90%, mutants 85% of 30 and 70% of 20 in control logic) | lines 100% and branches 99.6% / 99.7%; mutants 28 of 30 and 15 of 20 (channel), 26 of 30 and 16 of 20 (top) | sign-off coverage, mutants |
| power on the workload | no limit set | 21.42 mW a channel, 103.6 mW the block (typical corner) | sign-off power |
| cells | estimates 18,000 (channel) and 11,000 (top) | 34,921 (channel) and 9,386 (top) after synthesis, 148,459 logic cells over both levels | synthesis |

## Status

Revision 2.1 mends four RTL faults of release 2.0 (commit `9319c10`): a shot
queued during a lane reset now waits for the first framed sample after it,
a window takes one `TAIL_WEIGHT` for I and Q, the channel's SRAM enables are
cleared at a clock edge in a core reset, and the decision unit's assertion
holds with one tone. Each has a bench that fails on the release 2.0 RTL and
passes on the mended one (`bench-reset-queued`, `bench-register-sweep`,
`bench-sram-enables`, `bench-one-tone`), and the specification and the
interface specification describe the mended design. The record Revision 2.1
tells the faults, the tests and the runs.

The mended RTL was laid out again from a clean checkout in the revision 2.0
outline (channel-route-16 and top-route-12, commit `b099423`; the checkout
began at `f98174c`, and make redid the channel's last ECO round and
everything after it at `b099423`). The channel's sign-off passes 28 checks
(setup +0.139 ns at slow, hold +0.049 ns at fast, no electrical, DRC, LVS
or antenna violation, IR 0.059%, 21.92 mW on the workload) and fails one:
`rtl` cannot pair the new abort-wait counter of the result unit, and reads
the registers behind it as different from the RTL. No counterexample was
found and the bench passes on both netlists, but the netlist is not proved
equal to the RTL, so revision 2.1 is not signed off. The top on this
channel (top-route-12) reached global route with no overflow and -0.106 ns
of setup after repair there, and was stopped in detailed routing; it is not
signed off either. CI passed on commit `0ef5211` (35 steps in 771 s on a
clean clone with an empty HOME); the commits after it change only the
README and runs/.

Release 2.0 is signed off at both levels: SIGNOFF PASS for `rdo_channel`
(29 checks, channel-route-13) and `rdo_top` (30 checks with levels,
top-route-11), `signoff run --release` PASS at both levels (30 and 31
checks), and every own check passing. It is tagged `release-2.0` at commit
`00b3c20`, and it has the four RTL faults that revision 2.1 mends. No ECO
script or metal patch of release 2.0 is left out of the revision 2.1 flow:
its ECO stages run again on every layout.

Closed:
- the reference model, the full-size RTL (`TONES` = 2, all 18 SRAMs) and the
  self-checking testbench, with revision 2.1's four mends and their benches;
- the revision 2.0 outline, sized from one set of outline figures at 53% in
  the channel and 51.8% in the top region (record Revision 2.0 outline);
- both levels closed in it and signed off, with every own check passing
  (record Revision 2.0 closure);
- an answer to every mutation survivor (specification, section Verification);
- the specification, the interface specification, the integration notes and
  the design review, which includes the review of revision 2.0 (D1 to D3);
- constraints for both levels in both modes, every exception with its reason;
- a last scripted stage of the channel's flow that sizes up or buffers every
  driver left over its slew or capacitance limit, which cleared the
  electrical and setup failures of channel-route-15 in channel-route-16.

Open:
- revision 2.1 is not signed off: channel-route-16 fails sign-off's `rtl`
  check on the abort-wait counter (record Revision 2.1). With the slots'
  state registers kept unencoded a netlist synthesized without layout passes
  that check, but the channel then needs 205 rows, over the die-area goal,
  so that change (commit `3ea9a5b`) was taken out again. The next step is a
  form of the wait that the check pairs within 204 rows, and a layout of
  both levels from it;
- nothing in signoff/pending;
- weak: after a lane reset that arrives while aborted words of an earlier one
  still wait, the shots stay in their slots and `shot_ready` waits for those
  words, so queued shots can miss the first frame then; if a third reset
  arrives before they are taken, a shot armed in the second reset's first
  cycle takes the second reset's time in its aborted word. No bench covers
  either case;
- weak: with `TONES` = 1 the shot scheduler reads `eligible[1]` out of range
  and the decoder indexes its queue-full flags with a tone-1 command's tone
  bit (found by reading the RTL for the one-tone bench; not mended, as they
  lie outside the four faults, and the specification requires tone 0);
- weak: `register_sweep` reaches every offset only with the command timing of
  its set-up, so its tone 5 keeps a whole table written; with another set-up
  the run fails on an offset it cannot reach rather than passing;
- weak: the channel of revision 2.1 has 12% more wire than release 2.0's
  (3.85 against 3.44 m), its global route took 80 minutes, mostly in antenna
  repair, and sign-off's mutation run caught 14 of 20 control mutants, at the
  bar;
- weak: release 2.0's run is one clean checkout for both levels up to the
  top's routed database, with the top's finish stage and what follows redone
  at the two ECO fix commits in that checkout, not one make from a clean
  checkout of the release commit;
- weak: release 2.0's flat setup at the top is +0.012 ns at slow on the
  kit's Liberty (+0.108 ns at sign-off), on the command decoder's queue
  gate, whose clock the ECO takes up its zone's tree;
- weak: release 2.0's sign-off caught 15 of 20 control mutants of the
  channel in the release run and 14 of 20 in the `--release` run of the same
  database, against a bar of 14;

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with z3,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is `make ci` (about 17 minutes on 15 cores). It runs four
lanes side by side, each pinned to its own CPUs: the testbench through
`signoff run --only lock,design,bench,coverage,mutants`; the benches
(`bench-jitter`, `bench-skew`, `bench-cfg`, `bench-turn`, `bench-core-reset`,
`bench-table-hold`, `bench-reset-queued`, `bench-register-sweep`,
`bench-sram-enables`, `bench-one-tone`); the SBY proofs on mutation
survivors (`formal`), the four-state reset check (`xcheck`), the model tests
and the stage-record test;
and the channel's flow through global placement with the floorplan and scan
rules of both levels and `signoff run --early` at both levels. Each own test
runs beside its failing-input twin (`-bad`). `make formal-fifo-never-full`
and its `-bad` twin (about 12 minutes together) run outside CI.

`make all` builds both levels to GDS, with a database under build/ after each
stage. `make signoff` also runs `signoff run` on each level (into
build/signoff/LEVEL) and the own checks on the final databases (scan shift,
clock report, lane capture, flat timing, TopMetal2 spacing, floorplan rules),
in about three hours. `make -j2 signoff` signs the channel off while the top
is built; `SIGNOFF_ARGS=--record` renews runs/signoff.csv after a change that
moves the figures, and `SIGNOFF_ARGS=--release` applies the release bars.
`make own-checks-bad` and `make flat-timing-bad` show the own checks failing
on planted faults. `make lane-report` writes the per-lane capture report,
`make congestion-maps` the global-route maps in runs/, and `make handoff` the
views for chip integration into build/handoff.

A stage is redone when the sha256 of an input (script, constraint, kit file,
earlier database, NUM_THREADS, tool version) differs from its record in
build/BLOCK/STAGE.inputs, never by file dates.

## Release 1.1

Release 1.1 is commit `4ca5c78`, tagged `release-1.1`, and it stays buildable
from its tag: `git checkout release-1.1`, then the same make commands in a
fresh build folder. It was signed off against the limits of its own commit,
whose locked goals held its frozen outline of 4,169.28 x 1,871.10 um, by one
clean `make -j2 signoff` at commit `02f9600` (channel-route-11 and
top-route-8). Its figures and what was open at its release are in the run
record Release 1.1. The record Revision 2.0 closure compares both.
