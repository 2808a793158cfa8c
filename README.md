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
Revision 2.3, on main, mends five faults of release 2.0's RTL and a further
case of the first, in the same outline, and is signed off at both levels
(section Status).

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

Revision 2.1 mended four RTL faults of release 2.0 (commit `9319c10`): a
shot queued during a lane reset waits for the first framed sample after it,
a window takes one `TAIL_WEIGHT` for I and Q, the channel's SRAM enables are
cleared at a clock edge in a core reset, and the decision unit's assertion
holds with one tone. Revision 2.2 mends a further case of the first
(commits `517d065` and `e8be801`): after two lane resets in a row a queued
shot missed the first framed sample, since the second reset's shots stayed in their slots while
the first reset's aborted words waited. The ended shots now go to one of two
record banks, one for each reset. Revision 2.3 (commit `c470735`) mends
the one-tone build's shot scheduler, which read tone 1's eligibility past
the vector's bounds, so that a four-state simulation of a one-tone build
left every result after its first shot unknown. Each mend has a bench that fails on
the RTL before it and passes after it (`bench-reset-queued`,
`bench-register-sweep`, `bench-sram-enables`, `bench-one-tone`,
`bench-reset-twice`, `xcheck-one-tone`), and the specification and the
interface specification describe the mended design. The records Revision
2.1, Revision 2.2 and Revision 2.3 tell the faults, the tests and the runs.

Revision 2.3's two-tone netlists are revision 2.2's: the top's synthesis
of the mended RTL writes the same netlist byte for byte, and the channel's
RTL does not hold the scheduler. Revision 2.2's layout (channel-route-18
and top-route-15) therefore stands for revision 2.3, with no ECO, and
every stage record of both levels is up to date at commit `c470735`. At
that commit both levels were signed off again on those databases, with
`--release`, and every own check was run again, with the figures below
unchanged to the last digit (record Revision 2.3). One `make -j2 signoff
NUM_THREADS=8` on a fresh clone of commit `412a9e4` with an empty build
folder (189 minutes) then rebuilt both levels, every database from
synthesis to 6_final.odb byte for byte the working checkout's (the GDS and
SPEF files differ only in their dates), passed sign-off at both levels and
every own check, and ended `make signoff: pass`.

Revision 2.2's layout was made as follows. One `make -j2 signoff NUM_THREADS=8
SIGNOFF_ARGS=--record` in the working checkout at commit `8e5b49d` built
the top (top-route-14) on the channel whose stages it had made there at
commit `e8be801`, no input of them changed since, and signed both off.
Flat timing then failed on one top path that the finish stage's ECO should
have buffered; with that step mended (commit `5b2007a`), the finish stage
was run again on top-route-14's routed database (top-route-15), and the
top's sign-off and the own checks were run again on it. Results, from the
runs at commit `c470735`:

- `rdo_channel`: SIGNOFF PASS, 29 checks (setup +0.165 ns at slow, hold
  +0.055 ns at fast, 758,142 um2 of cells, 21.81 mW); `signoff run
  --release` SIGNOFF PASS, 30 checks, its control mutants 14 of 20 by the
  design's own bench, at the bar;
- `rdo_top`, top-route-15: SIGNOFF PASS, 30 checks (setup +0.131 ns at
  slow, hold +0.055 ns at fast, drc in 18 minutes, 153,219 cells over both
  levels, 104.1 mW for the block); `signoff run --release` SIGNOFF PASS,
  31 checks. top-route-14 had passed the same 30 checks (setup +0.055 ns);
- own checks on channel-route-18 and top-route-15 (`make -k own-checks
  NUM_THREADS=8`, by hand, after the top's sign-off had extracted its
  parasitics), all passing, as they did at commit `5b2007a`: scan shift 9
  of 9 and 46 of 46, clock report 15 of 15 and 24 of 24 (clk_core 4.639 ns
  insertion and 0.753 ns skew in shift at slow), lane capture 9 of 9 and 36 of 36 (spread at slow 0.097 ns
  in the channel, 0.282 to 0.333 ns at the top), flat timing 28 of 28
  (setup +0.002 ns at slow inside `u_channel0`, hold +0.010 ns at fast, on
  the kit's Liberty), TopMetal2 spacing, and the floorplan rules of both
  levels (channel 54.0%, top region 51.8% at the start);
- CI passed on commit `6c7864f` (38 steps in 870 s), on a clean clone
  with an empty HOME; the commits after it change only the README and
  runs/.

Release 2.0 is signed off at both levels (channel-route-13 and top-route-11)
and tagged `release-2.0` at commit `00b3c20`; it has the five RTL faults
that revisions 2.1 to 2.3 mend. No ECO script or metal patch of release 2.0
is left out of the revision 2.3 flow: its ECO stages run again on every
layout.

Closed:
- the reference model, the full-size RTL (`TONES` = 2, all 18 SRAMs) and the
  self-checking testbench, with the mends and their benches;
- the revision 2.0 outline, sized from one set of outline figures at 53% in
  the channel and 51.8% in the top region (record Revision 2.0 outline),
  which revision 2.2 keeps; the channel is capped at 204 rows by the
  die-area goals, and with the record banks it starts at 54.0%, the
  floorplan rule's ceiling;
- revision 2.2 laid out and signed off at both levels, with `--release`,
  and every own check passing on its final databases; signed off again,
  with every own check, at revision 2.3's commit `c470735`, and rebuilt
  byte for byte by a clean `make -j2 signoff` of commit `412a9e4`;
- the one-tone build's shot scheduler, whose out-of-range read left a
  four-state simulation's results unknown (`c470735`, `xcheck-one-tone`);
- the lane capture spread: the channel's capture flops are fixed by the
  lane pins (0.097 ns in the channel at slow, against 0.589 ns in revision
  2.1);
- the top's detailed route in sessions: 16 minutes in top-route-14, against
  82 minutes in top-route-13;
- the finish stage's slow-stage buffers, which missed nets with bus
  brackets in their names (mended at `5b2007a`, top-route-15);
- an answer to every mutation survivor of release 2.0's samples
  (specification, section Verification);
- the specification, the interface specification, the integration notes and
  the design review, which includes the review of revision 2.0 (D1 to D3);
- constraints for both levels in both modes, every exception with its reason;
- a last scripted stage of the channel's flow that sizes up or buffers every
  driver left over its slew or capacitance limit.

Open:
- no release is named for revision 2.2 or 2.3: release 2.0 stays the
  tagged release;
- nothing in signoff/pending;
- weak: flat timing passes by 0.002 ns at slow on the kit's Liberty, inside
  the channel (`u_config.read_pointer` to
  `u_decision.g_tone[0].copy_n_i_bank[15]`); sign-off's worst setup slack
  in the channel is +0.165 ns, on the platform's copy of the Liberty;
- weak: a third lane reset that arrives while both record banks still hold
  words leaves its shots in their slots, and queued shots then wait for
  those words and can miss the first frame; a shot armed in that reset's
  first cycle then takes the previous reset's time in its aborted word. No
  bench covers a third reset. Three banks would cover it, but they put the
  channel's start at 54.5% inside the fixed outline;
- weak: `bench-reset-twice` catches the unmended fault in about 5% of its
  64 cases (case 6 on its seed), since the fault needs tone 1's shot to be
  loaded in the very cycle in which the FIFO reaches half full;
- weak: the channel's control mutants stand at 14 of 20 by the design's own
  bench, at the bar. Of the six survivors, `resume_pending` never cleared
  after a lane reset has no test that catches it; the others are caught by
  project benches that sign-off does not count at a release
  (`bench-table-hold`, `bench-turn`, `bench-core-reset`) or answered by a
  proof (`make formal`). A check that `cfg_rvalid` falls with the core reset
  would catch one more, but it reads the channel's port inside the top,
  which sign-off's design check refuses in the design's bench;
- weak: in a one-tone build, a command that names tone 1, which the
  specification forbids there, indexes per-tone vectors past their bounds
  (the decoder's queue-full flags, the decision unit's update state), so
  what it does is unknown in a four-state simulation and left to synthesis
  in a netlist (found by reading the RTL; no check covers illegal tones);
- weak: `register_sweep` reaches every offset only with the command timing of
  its set-up, so its tone 5 keeps a whole table written; with another set-up
  the run fails on an offset it cannot reach rather than passing;
- weak: the channel of revision 2.2 has 9% more wire than release 2.0's
  (3.74 against 3.44 m).

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with z3,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is `make ci` (about 15 minutes on 15 cores). It runs four
lanes side by side, each pinned to its own CPUs: the testbench through
`signoff run --only lock,design,bench,coverage,mutants`; the benches
(`bench-jitter`, `bench-skew`, `bench-cfg`, `bench-turn`, `bench-core-reset`,
`bench-table-hold`, `bench-reset-queued`, `bench-reset-twice`,
`bench-register-sweep`, `bench-sram-enables`, `bench-one-tone`); the SBY
proofs on mutation survivors (`formal`), the four-state reset check
(`xcheck`) and one-tone run (`xcheck-one-tone`), the model tests and the
stage-record test;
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
