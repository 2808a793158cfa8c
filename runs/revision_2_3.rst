Revision 2.3: the one-tone shot scheduler
=========================================

The shot scheduler picks the tone of its next offer from both tones'
eligibility. It read ``eligible[1]`` whatever ``TONES`` was, so with
``TONES`` = 1 it read a bit past the vector's bounds. A four-state simulator
returns x for such a read, and with a legal tone-0 shot eligible the term
``~eligible[0] | ~shot_tone`` is 1, so ``start_tone`` and then ``shot_tone``
went unknown. From there the queue pointers, the offer and every result word
were unknown. Two-state simulators read 0 and passed, which is why the
one-tone Verilator bench (``bench-one-tone``) never saw it, and synthesis
was free to treat the read as a don't-care. Release 2.0 and revisions 2.1
and 2.2 all have the fault.

Mend
----

Commit c470735 takes ``start_tone`` from a generate branch: the two-tone
rule where ``TONES`` > 1, tone 0 otherwise. No other index of a per-tone
vector can pass ``TONES`` - 1 with legal input. The one-tone elaboration
below refuses every constant index past a vector's bounds, and it accepts
the mended RTL with no warning. The variable indices into per-tone vectors
are either loop indices bounded by ``TONES``, tones chosen among the tones
that exist (decision unit, histogram, result unit), or the tone bit of a
command, which must be 0 in a one-tone build.

Test
----

``make xcheck-one-tone`` (a CI step) elaborates a copy of the RTL with
``TONES`` = 1 and runs it in Icarus through a tone-0 set-up of channel 0, one
``SHOT`` (window 16, early 0, repeat 1), a framed window of samples at 100,
and a histogram and a centroid read. The expected words are worked from the
interface specification: triplet with Pr = 8593, bin 80 counting one, the
centroids unchanged at ``ALPHA`` = 0, and a timestamp 16 cycles before the
decision word. On the mended RTL::

   PASS known res_valid: known in all 609 samples
   PASS decision word: word 0 is 1058219100000170, expected 1058219100000170
   PASS histogram bin 80 read-back: word 1 is 40e0500000000001, expected 40e0500000000001
   xcheck: 11 passed, 0 failed

On the scheduler of commit 3a3219f (tests/xcheck_one_tone/fault.patch) the
elaboration stops::

   rdo_shot_scheduler.sv:81:32: error: cannot refer to element 1 of 'logic[0:0]' [-Windex-oob]
   FAIL elaborate: yosys could not elaborate the RTL

and with that error made a warning the simulation shows the unknown value::

   FAIL known res_valid: 1033 of 1349 samples failed, first at 2355.553 ns (res_valid=x)
   FAIL decision word: no word at the result port

Both are cases of ``make xcheck-bad``.

Layout
------

The two-tone netlists do not change. flow/rdo_top/synth.tcl on the mended
RTL writes a 1_synth.v byte for byte equal to the one that top-route-14 was
laid out from (md5 4fa41c0945bd364729dabe2c6ced41ed), and the channel's RTL
does not hold the scheduler. After that stage was redone, ``make -n all
NUM_THREADS=8`` found every later stage record of both levels up to date.
channel-route-18 and top-route-15 therefore stand for revision 2.3, and no
ECO was needed.

Sign-off of commit c470735 on those databases, the channel's run first::

   SIGNOFF PASS rdo_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.16454 hold_slack_ns=0.05527

then the top's::

   PASS  drc          3 of 3 items passed, 1095 s
   SIGNOFF PASS rdo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0.13139 hold_slack_ns=0.055324

``--record`` wrote the same figures to runs/signoff.csv, which did not
change. ``signoff run --release`` into folders of their own::

   SIGNOFF PASS rdo_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdo_top: 31 passed; not applicable: frozen, rebuilt, faults

The channel's control mutants stay at 14 of 20, with the same six
survivors. ``make -k own-checks NUM_THREADS=8`` on the two databases, with
the parasitics of these runs, passed every check with revision 2.2's
figures::

   PASS setup clk_core func slow: 0.002 ns worst slack (limit 0), u_channel0/u_config.read_pointer$_DFFE_PN0P_/Q to u_channel0/u_decision.g_tone[0].copy_n_i_bank[15]$_DFF_P_/D
   PASS hold clk_core func fast: 0.010 ns worst slack (limit 0), u_channel2/res_data[9]$_DFF_P_/Q to u_result_merge.g_channel[2].u_input.landing_data[9]$_DFF_P_/D
   flat_timing: 28 passed, 0 failed
   lane_capture: 36 passed, 0 failed
   clock_report: 24 passed, 0 failed
   scan_shift: 46 passed, 0 failed

===========================  =====================  =====================
                             revision 2.2           revision 2.3
===========================  =====================  =====================
top netlist (md5)            4fa41c09...            4fa41c09...
channel sign-off             PASS 29, setup +0.165  PASS 29, setup +0.165
top sign-off                 PASS 30, setup +0.131  PASS 30, setup +0.131
``--release``                PASS 30 and 31         PASS 30 and 31
flat setup, kit's Liberty    +0.002 ns              +0.002 ns
one-tone four-state run      res_valid unknown      11 of 11 pass
===========================  =====================  =====================

Clean rebuild
-------------

One ``make -j2 signoff NUM_THREADS=8`` on a fresh clone of commit 412a9e4
(whose flow inputs and RTL are those of c470735) with an empty build
folder took 189 minutes and ended ``make signoff: pass``::

   SIGNOFF PASS rdo_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdo_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: 28 passed, 0 failed

Without ``--record`` sign-off compared its figures with runs/signoff.csv
(the record check, 17 of 17 at each level). Every database of both levels,
from synthesis to 6_final.odb, is byte for byte the working checkout's. The
SPEF files differ only in their date line, and the GDS files only in the
dates of their library and structure records (260 and 321 records, by a
record-by-record comparison). So revision 2.2's layout, top-route-15 with
it, is what a clean make of the committed files builds.
