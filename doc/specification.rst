Tourmalet-RDO specification
===========================

Tourmalet-RDO is the readout integrator of the spin-qubit controller. It takes
four ADC lanes from the reflectometry front-end and demodulates two readout
tones per lane. Each tone is integrated over a programmed window, and the
integral is projected onto the normal between a singlet and a triplet centroid
to decide the spin state. An online k-means step then moves the centroid that
was chosen. Decisions and read-back data leave on a 64-bit result stream, and
the block is configured in-band over a 32-bit command stream. It is built in
IHP SG13G2 with a 140 MHz core clock. It holds 18 SRAMs and about 153,000
synthesized cells.

What is seen at the ports and registers, including the outcome of each
ordering case, is given in the interface specification. These notes describe
how we build the block and the budgets that the RTL and the flow are built to.

Levels
------

The block has two levels. The channel partition ``rdo_channel`` serves one
lane. It is hardened once and placed four times, as ``u_channel0`` to
``u_channel3``. The top ``rdo_top`` holds the command decoder, the shot
schedulers, the result merge and buffer and the timebase, and it carries the
lanes from the pins to their partitions. Each level has its design in
designs/ and its locked limits in signoff/, and is signed off separately. We
time across the two levels with a flat timing script of ours.

===============  ===========  ===================================
level            modes        cells after synthesis
===============  ===========  ===================================
``rdo_channel``  func, shift  35,801 per copy (channel-route-7)
``rdo_top``      func, shift  9,386 besides the four channels
                              (top-route-2)
===============  ===========  ===================================

The estimates were 18,000 cells per channel and 11,000 in the top. The
channel came out at twice its estimate, mostly in the decision unit, its tail
weighting and the mixers. We kept the function as specified and sized the
floorplan from the synthesized area (section Floorplan). The locked cell bounds
are 36,000 for the channel and 22,000 for the top.

The sizing parameter is ``TONES`` in ``rdo_pkg``, the number of tones per
channel. It is 2, and 1 is also accepted. It sets the number of
NCOs, mixers, integrators and NCO table SRAMs in a channel, while the centroid
and histogram SRAMs keep their size. With ``TONES`` = 1, commands must name
tone 0. All figures in these notes are for ``TONES`` = 2.

Clocks, modes and resets
------------------------

==============================  ==================  ===========================
clock                           period              source
==============================  ==================  ===========================
``clk_core``                    7.1428 ns in func,  west pin, at band height
                                40 ns in shift
``lane_clk0`` to ``lane_clk3``  8.0 ns              north pins, one in each
                                                    lane group
==============================  ==================  ===========================

``clk_core`` clocks the core side of both levels, with 16 SRAMs in the
channels and 2 in the top. A lane clock reaches only the capture register and
the FIFO write side of its channel, where the port is named ``lane_clk``.
Setup uncertainty is 0.2 ns on ``clk_core`` and 0.25 ns on the lane clocks,
and hold uncertainty is 0.05 ns on all of them. SDC clock names are the port
names. The lane clocks are asynchronous to ``clk_core`` and to each other.
Lane data is launched by the front-end on the falling edge of its clock and
captured on the rising edge, with an input delay of 1.6 ns min and 4.4 ns max
against the pin. At the channel's pins the window is widened by 0.3 ns each
way (1.3 ns min and 4.7 ns max) for the mismatch of the top's lane bundle
between a lane clock and its bits.

Only the FIFO's Gray-coded pointers, the FIFO entries and the lane reset
status cross between a lane clock and ``clk_core``. The pointers and the
status pass through two-flop synchronizers (``rdo_sync_bit``). In func the
channel's constraints bound these paths with a datapath-only maximum delay of
6.0 ns, below the period of either clock, so that no bit of a pointer value
arrives after the next value has been launched. The crossings have no hold
check.

There are two timing modes, named ``func`` and ``shift`` in the SDC files,
sign-off modes and limits.

=====  =============  ===========  ==============  ============================
mode   ``test_mode``  ``scan_en``  ``clk_core``    lane domains run on
=====  =============  ===========  ==============  ============================
func   0              0            7.1428 ns       their lane clock
shift  1              free         40 ns (25 MHz)  ``clk_core``, through the
                                                   channel's clock mux
=====  =============  ===========  ==============  ============================

In shift, each channel's ``rdo_clock_mux`` selects ``clk_core`` for its lane
domain, and the reset synchronizers pass the pin resets straight through. The
shift SDC sets ``test_mode`` to 1 and leaves ``scan_en`` free, so that both
the shift and the capture cycle are timed. The paths between lane and core
flops, which are asynchronous crossings in func, are then ordinary
``clk_core`` paths in the capture cycle, and their hold is repaired at both
corners. This closes case S2 of the design review. Sign-off in shift meets
hold at every corner in both levels (channel-route-7, top-route-2).

Resets
~~~~~~

Resets are active low and asynchronous at the pins. Each domain of each level
has a two-flop reset synchronizer (``rdo_reset_sync``), which asserts at once
and releases on the second rising edge of that domain's clock. The domains are
reset as follows:

- the core side of the top and of all four channels by ``rst_core_n``,
- the write side of lane N (write pointer, read pointer synchronizer) by
  ``lane_rstN_n`` or ``rst_core_n``,
- the read side of channel N's FIFO by ``rst_core_n`` or the lane reset
  status, which is the write side's reset state brought into the core domain
  by a two-flop synchronizer.

The FIFO therefore restarts empty on both sides after either reset. The core
reset restarts the whole block and loses all shots without a result word. A
lane reset alone ends the channel's active and armed shots with one aborted
word each, because samples were lost and the NCO phase no longer matches the
signal. The effects at the ports are stated in the interface specification,
section Resets.

A lane reset ends the shots that are active or armed when its status reaches
the core side. Their aborted words move to a bank of records, two per tone,
so the shot slots are free at once and ``shot_ready`` does not wait for the
lane. There are two banks, filled in turn, each with its lane reset's time,
so a second lane reset that arrives while the words of the first still wait
frees its slots in the same way.
A shot that the top offers during the reset is armed and waits for the reset
to end. Once the status clears, the FIFO is not read until each tone has its
shot armed or has held ``shot_ready`` for eight cycles without a load, which
is longer than the top takes to offer a queued shot. A queued shot therefore
waits for the first framed sample after the release. Like the table-write
hold, this hold gives way once the FIFO is half full, so no sample is lost.
A lane reset that arrives while both banks still hold words leaves its shots
in their slots, and ``shot_ready`` stays low until their words are taken.

===============  ===============================  ============  =============
reset            clocks it reaches                min. in func  min. in shift
===============  ===============================  ============  =============
``rst_core_n``   ``clk_core``, four lane clocks   32 ns         160 ns
``lane_rstN_n``  ``lane_clkN``, and ``clk_core``  32 ns         160 ns
                 through the status
===============  ===============================  ============  =============

No length is needed to start a reset, because both resets assert at once in all
the flops they reach. Length is needed for the reset to be seen as a sampled
level on the far side of a crossing, and for both sides of the FIFO to restart
together. For a lane reset the longest chain is on the core side:

1. The status can reach the first stage of its core-side synchronizer just
   after a rising edge, or make that stage metastable. One edge is then lost.
2. The synchronizer's two stages then pass the status on, and pops stop.
3. On the next edge the read side clears its read pointer to zero.

Only then may the lane side's read pointer synchronizer sample again, so that
it sees the zero and not the old pointer. That is four edges. We count each in
periods of the slower of the two clocks and take no credit for the lane side's
release delay, which gives 4 x 8.0 ns = 32 ns. At the specified periods the
chain needs about 14 ns. The figure therefore has a wide margin, and it still
holds if a lane clock runs slower than ``clk_core``. The slowest clock that the
core reset reaches is also a lane clock, and the same count gives 32 ns. In
shift, all domains run on ``clk_core`` at 40 ns, and the count gives 160 ns.

Assertion is timed as a datapath-only maximum delay of 6.0 ns from each reset
pin. The top's wire to a channel's reset pins gets 2.0 ns of it and the
channel's own reset tree the rest, because the channel's timing view
understates that tree and only flat timing of both levels sees the whole
path. Flat timing meets it in shift by 0.940 ns (top-route-2), where
top-route-1 missed by 0.114 ns.

Channel partition
-----------------

A channel accepts one sample per core cycle. Samples arrive at 125 MS/s, so
the core side idles about one cycle in nine, and table writes are applied in
those cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
     - stages
   * - ``rdo_lane_capture``
     - registers sample and frame bit on ``lane_clk``, beside the lane pins
     - 13 flops
     - 1 (lane)
   * - ``rdo_lane_fifo``
     - dual-clock FIFO with Gray-coded pointers, lane reset status
     - 16 x 13 flops, 5-bit pointers
     - write pointer 3 core stages, status 2, read pointer 2 lane stages
   * - ``rdo_nco`` (per tone)
     - 32-bit phase accumulator advanced once per sample and cleared at shot
       start, quadrant fold of the table word
     - phase, table SRAM 256x32
     - table read 3, requested ahead
   * - ``rdo_mixer`` (per tone)
     - I and Q products of 12 x 16 bits, each rounded to 20 bits
     - pipeline registers
     - 2
   * - ``rdo_integrator`` (per tone)
     - early and late sub-sums of I and Q, windows of 16 to 4,096 samples
     - four 32-bit sums, sample counter
     - 1
   * - ``rdo_decision``
     - tail weighting, normalization, projection, sign, k-means update,
       boundary, centroid SRAM read-modify-write
     - per tone a centroid copy, its boundary and the dither state, centroid
       SRAM 64x64
     - 5 to the decision
   * - ``rdo_histogram``
     - one increment per decision, reads and clears by command
     - histogram SRAM 256x32
     - 5 per increment
   * - ``rdo_channel_config``
     - tone registers, table write buffer, SRAM access from ``cfg_*``
     - 60 register bits per tone, four buffered table writes
     - 1
   * - ``rdo_channel_result``
     - forms decision and aborted words, queue towards the top
     - 8 words
     - 2

Lane front end
~~~~~~~~~~~~~~

The capture register and the FIFO are placed at the lane pins. The core side
pops one entry per cycle while the synchronized write pointer is ahead of the
read pointer. The write pointer reaches the core side through three registers,
one more than the reset status, for the reason given in the section Lane reset
race. The depth of 16 covers this extra cycle and the return of the read
pointer with room to spare.

NCO, mixer and integrator
~~~~~~~~~~~~~~~~~~~~~~~~~

The phase of a sample depends only on its index in the shot. The NCO therefore
requests the table word one cycle before the sample leaves the FIFO, and the
sample waits in two registers until the word arrives. The quadrant fold is
applied in the second of them.

Each mixer product is rounded to 20 bits before it is summed (design review
R1). A product is at most 2^26 in magnitude and at most 2^18 after rounding,
so a 32-bit sub-sum holds 4,096 full-scale products with a bit to spare. The
weighted sum ``late + ((w * early) >>> 8)`` is two bits wider than a sub-sum
because w is below 4.

The integrator hands its four sums to the decision unit in the cycle after a
window's last sample and starts the next window at once, so repeated windows
run with no gap.

Decision unit
~~~~~~~~~~~~~

``rdo_decision`` serves both tones. For each tone it holds the window's copy
of its context's centroids, the boundary built from that copy (n and b) and
the 8-bit dither state. The arithmetic is given in the interface
specification, section Signal processing.

- Tail weighting has multipliers of its own, because the 32-bit early
  sub-sum does not fit the 17 x 17 pair. Each tone forms ``w * early`` from
  two 10 x 16 products and takes I and Q in turn. This takes three cycles and
  starts when the early part ends, which is at least 4 samples before the
  window ends, since a shot needs early <= window - 4. The Q product uses the
  weight held from the I cycle, so a ``TAIL_WEIGHT`` write cannot reach I and
  Q apart. Every other tone register is read in one cycle per window, except
  ``PHASE_INC``, which steps the phase at each sample.
- The tail multiplier's operand select (``early_valid`` in
  ``rdo_integrator``) is decoded a cycle early from stage 3 of the position
  pipeline and leaves a register.
- Projection, update and boundary share two signed 17 x 17 multipliers with
  three register stages: the selected operands, the products of the operand
  halves, and their sum. Each of these operations starts one product on each
  multiplier in the same cycle. The operand stage was added in closure: with
  the select and the products in one stage, the path took 6.4 ns of the
  7.14 ns cycle at the slow corner and missed setup by 0.206 ns in the clean
  rebuild of the channel (channel-route-8), with 30 logic stages behind the
  select register.
- The operand selects of the pair are decoded a cycle early from the same
  terms as the grant and registered one-hot, so the operand multiplexer is a
  flat AND-OR. Each of the four operands has its own copy of the selects
  (``operand_select_copy_*``, 17 loads each). Synthesis sets keep on the
  copies after ``proc``, since opt_merge would fold them into one register
  that drives all 68 operand bits.
- The pair goes to projections first, so that a decision keeps its latency,
  then to updates, then to boundary recomputes. Tone 0 goes first on a tie,
  and boundary recomputes alternate between the tones, so that a stream of
  loads to one tone cannot hold back the other.
- A window's copy is read from the centroid SRAM when its shot is armed. Each
  later window of the shot takes it from the previous update through a bypass.

Histogram, configuration and result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The histogram SRAM is addressed by tone and bin. An increment reads the bin,
adds one and writes it back. Increments and command reads or clears take
effect one at a time in arrival order, and a write still in flight is
forwarded to a later read of the same bin.

``rdo_channel_config`` holds the five tone registers and the table write
buffer. A buffered write is applied in a cycle in which the tone's table is
not read. With the buffer full, the channel holds the FIFO for one cycle to
apply one write, but only while the FIFO is less than half full. Each window
of the tone that is open while a write is buffered or applied carries the
table flag (bit 50). A long ``TABLE_WRITE`` during a shot therefore runs at
the decoder's rate of about two cycles per entry until the FIFO holds eight
samples, and then at the rate of the free table cycles (one in nine at
125 MS/s). No sample is lost. A lane clock as fast as ``clk_core`` would leave
no free table cycle once the FIFO holds eight samples, and table writes would
then wait until the tone's shots end (``bench-table-hold`` shows this with the
lane at 7.1428 ns). The command stream waits with them (interface
specification, section Ordering rules).

The result queue holds eight words. A lane reset ends at most four shots at
once (one active and one armed per tone), and each aborted word waits until
the windows that were in flight when the reset arrived are decided. The queue takes the whole burst
while the merge serves the other sources. Decisions come at most two in 16
cycles.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
   * - ``rdo_command_decoder``
     - parses packets, writes registers, tables and centroids, sends reads,
       checks and queues shots
     - packet state, one request register for all channels, a four-word
       queue of read-back and rejected words
   * - ``rdo_shot_scheduler`` (one per channel)
     - queues shots per tone, keeps one armed in the channel beyond the
       active one
     - 4 shots of 47 bits per tone
   * - ``rdo_result_merge``
     - round-robin merge of the four channels and the decoder, drop counting
     - an input register per source, a 32-bit drop count and a count-pending
       flag per channel
   * - ``rdo_result_buffer``
     - 512-word FIFO in two single-port banks (even and odd entries), bypass
       register when empty
     - two 256x64 SRAMs, pointers, output register
   * - ``rdo_timebase``
     - counts core cycles, aligns each channel's copy
     - 32-bit counter

The decoder carries out commands in order through one request register for
all four channels, so a command waits behind a table write that waits for a
free table cycle or a read that waits for its data. The rates and waits are
given in the interface specification, sections Command packets and Ordering
rules. The decoder takes a command whatever room the result buffer has.
Read-back and rejected words wait in its four-word queue and then at the merge
until the buffer has room, so none is dropped, and a command that returns
words waits in the decoder while that queue is full. A ``SHOT`` to a full shot
queue is accepted and discarded, and returns a rejected word (reason 1) with
the same no-drop guarantee as read-back words. The queue depth is four shots
per tone (design review S5). The decoder checks a shot's window and early
lengths as it takes the first payload word and registers the verdict
(``lengths_bad``) beside ``first_word``. Only the repeat count's zero test is
left in the cycle that pushes the shot into the schedulers' gated queues.

Each channel's drop count in the merge sits behind a clock gate enabled by
``full | status_due``, both registers. ``status_due`` is set with every
increment and cleared with the count, so it equals ``dropped != 0`` in every
cycle and the 32-bit zero test stays out of the arbiter.

When a read and a write of the result buffer need the same bank in one cycle,
the read goes ahead. The merge holds its word for one cycle, the parity of the
occupancy changes, and the next accesses use opposite banks (design review
R5). Reads from the banks are requested ahead into the output stage, and the
port can send a word in each cycle in which ``res_ready`` is high.

The timebase reads 0 in the first cycle after the core reset is released. Each
channel keeps a copy, loaded over ``timebase_load`` and ``timebase_value``
with the count advanced by the register stages between them. A decision's
timestamp then equals the top's count in the cycle in which the window's last
sample left the FIFO.

Pipeline and latency
--------------------

Decision latency is counted from the cycle in which the last sample of a
window leaves the FIFO (cycle 0) to the cycle in which its decision word is
valid at ``res_data``. The limit is 17 cycles without contention. The RTL is
built to the stages below, which give 16.

=====  ======================  ================================================
cycle  unit                    stage
=====  ======================  ================================================
0      ``rdo_lane_fifo``       last sample leaves the FIFO, timestamp taken
1-2    ``rdo_nco``             sample waits for its table word, quadrant fold
3-4    ``rdo_mixer``           I and Q products, rounding to 20 bits
5      ``rdo_integrator``      last accumulation, sub-sums final
6      ``rdo_decision``        late sum plus the weighted early sum
7      ``rdo_decision``        shift and saturation to 16-bit x
8      ``rdo_decision``        projection operands selected and registered
9-10   ``rdo_decision``        projection products on the shared pair
11     ``rdo_decision``        sum, subtraction of b, sign, Pr and bin
12     ``rdo_channel_result``  result word formed
13     ``rdo_channel_result``  channel output register
14     ``rdo_result_merge``    top input register
15     ``rdo_result_merge``    merge
16     ``rdo_result_buffer``   output register, bypassing the banks when empty
=====  ======================  ================================================

Of the 2 cycles that the first build left under the limit, the operand
register of the shared pair took one (section Decision unit). The last is
kept for one more register on a long wire, for example across the band.
Contention adds cycles when both tones of a channel end windows in the same
cycle, when several sources meet in the merge, and when ``res_ready`` is low.
The latency run measures 16 cycles from the timestamps, and the throughput run
8 decisions per 16 cycles (``bench_decision_latency_cycles`` and
``bench_decisions_per_16_cycles``, in the bench of the sign-off runs).

Centroid updates
----------------

A tone's centroids and boundary must reflect window n before window n+1 is
decided, with 16-sample windows. The integrator marks a window's end
(``window_valid``) at cycle 6, and window n+1 ends at the earliest 16 cycles
after window n, at cycle 22. The decision of window n+1 takes the tone's
boundary into its own registers in the cycle after its end, cycle 23, and its
projection starts at cycle 24. By then the update of window n must be in the
tone's copy and written to the SRAM, and the new boundary must be stored,
which it is at the end of the cycle in which b is summed. The schedule, in
cycles of window n, as the bench's latency and update_order runs show it:

=====  ======================================================================
cycle  work
=====  ======================================================================
6      window n ends (``window_valid``)
8      projection operands registered (pair slot 1)
9      projection products
10     sum, subtraction of b, sign
11     decision
12     update operands ``x - C`` and ``alpha`` registered (pair slot 2)
13     update products ``alpha * (x - C)`` for I and Q
14     dither added, shift, new centroid in the tone's update word
15     SRAM write requested, new centroid in the tone's copy
16     boundary operands n and s registered (pair slot 3)
17     boundary products ``n_I * s_I`` and ``n_Q * s_Q``
18     b summed, boundary stored at the end of the cycle
22     window n+1 ends
23     the boundary taken into window n+1's decision
24     projection of window n+1 starts
=====  ======================================================================

Without contention the boundary is stored 4 cycles ahead of need (the
bench's runs without contention show 4 to 7). Each tone uses three cycles of
the pair per window, which is 6 of the 32 multiplier slots in 16 cycles, and
two tones use 12. The operations of one tone's windows are at least four
cycles apart (cycles 8, 12, 16 and 24), so at most one of them competes in any
two consecutive cycles. Under contention a projection therefore waits at most
one cycle and an update at most one. A boundary recompute waits at most two,
one for the other tone's projection or update and one for an alternating
recompute of the other tone. The boundary is then stored at the end of cycle
22, in time for cycle 23. That bound is not reached, because whatever delays
a tone's projection or update also moves the other tone's work out of the way
of its boundary. The throughput run, in which both tones of each channel end
windows together, leaves at least 3 cycles between the cycle in which the
boundary is stored and the cycle in which it is taken, and the
boundary_contention run, built for the worst case found, leaves 2.

Until the operand stage was added, the boundary was taken in the window's
last cycle (cycle 22 here). The operand register made each operation on the
pair a cycle longer, three cycles on the path from a decision to its
boundary, which would have left the worst contention a cycle short; taking
the boundary a cycle later restores that cycle. A command write that loads
the copy in cycle 22 or 23 still marks the window's update as skipped.

The SRAM write is the only SRAM access on this path, because the next window of
the same shot takes its copy from the bypass. Update writes have the SRAM port
first, then the reads that arm a shot, then command accesses. A command write
to the same context waits only while an update of that context lies between
decision and SRAM write (cycles 11 to 15), so no load is lost (design review
R2).

Hazards and their fixes
-----------------------

Centroid rounding
~~~~~~~~~~~~~~~~~

The centroids are 16-bit integers, and each update adds
``(alpha * (x - C) + r) >>> 8``. With r fixed at 0 the step rounds towards
minus infinity, and both centroids settle about 128/alpha LSB low (design
review R3). With r fixed at 128 the step is rounded to nearest and carries no
bias, but it is 0 whenever ``|alpha * (x - C)| < 128``. A centroid then stops
following a drift until it lags by 128/alpha LSB, which is 16 LSB at
alpha = 8 and 128 LSB at alpha = 1 (design review S4). Noise on x hides this
only when it is large compared with 128/alpha.

We therefore take r from an 8-bit LFSR per tone. It resets to 0x01 and
advances after each update that is not skipped, as
``r' = {r[6:0], r[7] ^ r[5] ^ r[4] ^ r[3]}``. It runs through all 255 non-zero
values, with a mean of 128. For ``alpha * (x - C) = 256q + f`` with
0 <= f < 256, the step averaged over the sequence is q + f/255, against the
exact q + f/256. The mean of 128 keeps the step unbiased to within 1/255 LSB,
as R3 requires. A small error now moves the centroid on average in proportion
to its size, and the dead zone is gone. A centroid settles within 1/alpha LSB
of the mean of x. The step still lies between C and x and needs no
saturation.

Lane reset race
~~~~~~~~~~~~~~~

When a lane reset asserts, the write side clears its write pointer at once and
raises its reset status. Both reach the core side through synchronizers. If
the new pointer arrives first, the core side sees a pointer that differs from
its read pointer and pops stale entries, which can complete a window that is
then decided as usual (design review S3). A reset can also change several
Gray bits at once, and the pointer may then arrive as a mix of old and new
bits.

The synchronized write pointer is therefore delayed one core cycle more than
the status (three stages against two), and the status blocks pops
combinationally in the cycle in which it arrives. Both are launched by the same
asynchronous assertion. In the worst case the status loses an edge to a
metastable first stage and the pointer does not. Both then arrive in the same
cycle, in which the status already blocks the pop. While the status shows the
lane in reset, pops stay blocked and the read pointer is held at zero, so no
pointer value from the reset is used.

RTL simulation with ideal synchronizers cannot show this race, because the
pointer and the status then always arrive in the same cycle. With
``RDO_SYNC_JITTER`` defined, each synchronizer's first stage may miss an edge
at random, and the reset_race run makes the race harmful when it happens:

- The lane clock stops just after the capture of a window's last sample, and
  the core side pops every entry written before it. With the clock running,
  the entry before is usually still unread when the status arrives, and an
  extra pop then takes a real sample.
- The lane reset then asserts, so that sample is lost with the capture
  register, while its FIFO slot still holds the sample of 16 positions before.
- A pointer that arrives first makes that slot look written. Without the
  guard, the old sample is popped as the window's last sample and the window
  is decided.

The run asserts 24 lane resets in this way, one lane at a time, and requires
every window that ends on a lost sample to end aborted. Every decided window
must also match the model. With the guard, the run passes on seeds 1 to 16,
and in seeds 1 to 8 the pointer arrived first with the FIFO drained 2 to 13
times per run. With the guard removed from a copy of the RTL, it fails on
every one of seeds 1 to 16. reset_lane and reset_all pass without the guard
too, since none of their resets meets a window's last sample with the FIFO
drained.

Centroid load just before a decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A centroid write replaces the window's copy of that context and starts a new
boundary. If it lands after the window's projection has started, the decision
was made with the old boundary, and the update would move a loaded centroid on
the strength of it. For example, take alpha = 128, old S = -1000 and T = +1000
(Q = 0) and x = +1000. The old boundary decides triplet. A load of S = +1000
and T = -1000 just before the decision would then see the new T moved to 0,
although x lies on the new S (design review S1).

A window decides with the boundary that was complete when its projection
started. If a load has replaced that copy by the time of the decision, the
decision stands and is counted in the histogram, but the update is skipped,
the dither does not advance, and bit 49 is set in the decision word.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - count
   * - ``u_nco_table[t]``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - quarter-wave sine and cosine of tone t
     - 2 per channel
   * - ``u_centroid_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - singlet and triplet centroids, 32 contexts x 2 tones
     - 1 per channel
   * - ``u_histogram_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 128 bins x 2 tones
     - 1 per channel
   * - ``u_result_bank[b]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - result buffer, even and odd entries
     - 2 in the top

That is 16 SRAMs in the channels and 2 in the top. The macros measure
416.64 x 118.78 um (256x32), 784.48 x 64.36 um (64x64) and 784.48 x 118.78 um
(256x64). Each sits behind a wrapper (``rdo_sram_256x32``, ``rdo_sram_64x64``,
``rdo_sram_256x64``) that ties the BIST pins off and A_DLY to 1. The wrappers
register all macro inputs and the read data. Read data is therefore valid in
the third cycle after a request. In the channel's wrappers the request and
write registers, which drive A_MEN, A_WEN and A_REN, are cleared at a clock
edge and not by the asynchronous reset, because a reset falling just before
an edge would move the enables inside the macro's setup and hold window and
leave the addressed word undefined. The result banks' wrapper clears them
asynchronously, since a core reset loses the result buffer anyway.

This registered access follows from the SRAM Liberty. At the slow corner the
clock to A_DOUT delay is 5.13 to 5.23 ns of the 7.14 ns period, which leaves
about 1.1 ns for skew and setup. Every read data bus therefore goes straight
into a register placed beside the macro, with no logic in between. The input
hold requirement is 0.97 to 1.05 ns at the slow corner and 0.36 to 0.41 ns at
the fast one, more than a register beside the macro gives by itself. All macro
inputs are therefore driven from registers, and hold repair adds delay cells
in front of them. The estimate was about 3,400 over the block. Hold repair
after the clock tree added 559 buffers in the channel (channel-cts-1) and
1,461 in the top (top-cts-9). The counts on the final databases were not
recorded. Hold is met at sign-off by 0.054 ns in the channel (channel-route-7)
and 0.057 ns in the top (top-route-2).

An SRAM input allows 0.595 ns of slew at the slow corner. The channel's ECO
gives every driver of an SRAM data or address input at least four times the
unit strength, because a ``buf_1`` that fed both NCO tables over 550 um read
1.54 ns at the first sign-off of channel-route-7. A result bank output
(``A_DOUT[42]``) still drives 65.4 fF against the macro's 64 fF in top-route-2.

Floorplan
---------

The die is 3,917.76 x 1,780.38 um (6.98 mm2, 2.20:1), with a channel of
1,863.84 x 778.68 um in each quadrant. The top owns a north spine, 170.08 um
wide, from the north-edge pins down between the two northern partitions, and
a band 203.02 um high across the full width at mid-height between the two
rows. Revision 2.0 fixed this outline before its floorplan work. The limits of
both levels hold it as goals on ``die_area_um2``: at most 1,460,000 um2 for
the channel and 7,000,000 um2 for the top. Release 1.1's die was
4,169.28 x 1,871.10 um with the same band and spine.

==============  ==========  ===========
partition       place       orientation
==============  ==========  ===========
``u_channel0``  north-west  R0
``u_channel3``  north-east  MY
``u_channel1``  south-west  MX
``u_channel2``  south-east  R180
==============  ==========  ===========

A channel's interface pins lie on its band-facing edge (south in R0), on the
700 um nearest the spine, with the lane pins nearest the spine. The
orientations bring all four pin groups to the centre of the band. Each
partition keeps a 10 um halo. The two southern partitions are 19.68 um apart
(top-place-2), a plain channel centred under the spine. The rows beside them
are removed, so the top's cells stay in the band and the spine.

The wide interfaces sit on the north edge at the head of the spine, in the
front-end's and sequencer's order from west to east: lane 0, lane 2, command,
result, lane 1, lane 3. They are on Metal4 at a 0.96 um pitch, and within a
group the bits ascend from west to east. Clock, reset and test pins sit on
the west edge on Metal3 at a 1.26 um pitch, where they enter the band below
the west bank. All four lanes run down the spine, and lanes 1 and 2 cross the
top to the far side, as the pin order requires. The command decoder, the
result merge and the timebase sit in the band under the spine, and each shot
scheduler sits beside its channel's pins. The two result banks are unrotated
in the outer halves of the band's arms, against the northern channels' halo,
with a 10 um halo of their own and their pins facing south into the band's
rows. The cut next to the spine therefore stays clear of them.

Inside a channel
~~~~~~~~~~~~~~~~

The four SRAMs are not rotated. Their supply stripes run upright on Metal4 and
must be crossed by the channel's Metal5 straps, which would run parallel to
them on a rotated macro. Their pins, all on one long edge, face the logic.

- The outer long edge (north in R0) takes the 64x64 centroid SRAM and the
  histogram SRAM, next to ``rdo_decision``. The pair is centred, with the
  centroid SRAM on the east side nearer the result pins.
- The two NCO tables stand on the outer 850 um of the band-facing edge,
  mirrored so that their pins face the logic, next to the mixers. Tone 0 sits
  at the west corner.
- The lane capture register and the FIFO sit at the lane pins, with the lane
  clock mux and its input buffer beside ``lane_clk``.

The outer edge holds 784 + 417 = 1,201 um of macros, and the band-facing edge
850 um of macros beside the 700 um of pins. Rows are cut 5 um around every
SRAM, and the pin edge keeps a 20 um strip clear for the escape routes and
the hold buffers beside the pins. The flow finds the units by query and
places the macros from this data flow.

Sizes
~~~~~

Utilization is measured at the floorplan, as the cells after scan replacement
and the SRAMs or banks over the region's area, by the floorplan rules of each
level. The tie cells that the flow's tie repair places at every constant input
are counted apart (33,653 um2 in the channel and 27,811 um2 in the top).

Both levels are sized from one set of outline figures: the band of 203.02 um
and the spine of 170.08 um between the channels' 10 um halos, and the die's
aspect of 2.2. The die is two channels and the spine wide and two channels and
the band high, so W = 2 (Wc + 10) + 170.08 and H = 2 (Hc + 10) + 203.02 at
W = 2.2 H give Wc = 2.2 Hc + 150.28 um. The channel's core, two sites
(0.96 um) inside each side of the die and one row inside its top and bottom,
must hold the cells and the four SRAMs at 53% with no allowance for growth.
The RTL gives 575,854 um2 of cells after scan replacement and the SRAMs take
198,955 um2, which need 1,461,904 um2 of core, or 207.7 rows. The rows are
rounded down, and the floorplan takes no more than keep both dies within the
die-area goals: 205 rows would give a channel of 1,464,765 um2 and a top of
7,033,899 um2, so 204 rows give a die of 1,863.84 x 778.68 um and a core of
1,435,764 um2, and the channel starts at 54.0%. The outline was fixed before
the record banks were added, so the start lies a point above the figure,
at the floorplan rule's ceiling.

The top's die is then 3,917.76 x 1,780.38 um (2.201:1). The top region is the
band across the die and the spine above it, 929,522 um2. The top's cells after
scan replacement (294,738 um2) and the two banks (186,361 um2) fill 51.8% of
it at the start. That is under the requirements' 55% because the band and
the spine are set by their routing rather than by the top's cells:

- The routing cut next to the spine is crossed on each side by both
  channels' ``cfg_*``, ``res_*`` and ``timebase_*`` ports, the buses to two
  shot schedulers and one bank's data and address, and on the west side by
  the west-edge pins. Counted on the placed design, that is 550 nets on the
  west side and 557 on the east (top-place-1). Metal3 and Metal5 at 0.48 um
  pitch give 4.17 tracks per um of band height, so at 70% use the east side
  needs 191 um. The 118.78 um bank with its halo and the 48 west pins need
  about 190 um. The band is 203.02 um after snapping to rows.
- The spine's foot carries the 156 lane, command and result nets, the lane
  bundles, the clock trims and the channels' input buffers. Global routing
  of the top overflowed there at 506 usable vertical tracks and cleared at
  559 (top-route-2). A 152 um spine, which the north pins' pitch would
  allow, gives about 503 to 519, so the spine stays at 170.08 um.

The growth of release 1.1's sizing (22% in the channel, 19% at the top) stays
as a planning figure for the end of the flow only.

Routing resources
~~~~~~~~~~~~~~~~~

The channel routes signals on Metal2 to Metal5, and the top on Metal2 to
TopMetal1. Global routing keeps part of each layer's tracks back:

===========  =======  ====  ==========================================
layer        channel  top   reason
===========  =======  ====  ==========================================
Metal2       0.65     0.55  crowding Metal2 slows the detailed router
                            most, and the spine's foot overflowed in
                            9 cells at 0.65 (top-route-2, first try)
Metal3       0.2      0.2   the band's centre overflowed 548 times at
                            0.5 (top-place-2), and the channel's
                            x = 1,300 to 1,500 um cut in 331 cells at
                            0.3 (channel-route-6, first try)
Metal4       0.15     0.05  the spine's foot overflowed in 23 cells
                            at 0.1 (top-route-2, first try)
Metal5       0.05     0.1   the same channel cut, at 0.1
TopMetal1             0.15
===========  =======  ====  ==========================================

The top's figures for Metal2 and Metal4 are those of its route stage. Its
placement keeps 0.65 and 0.1. The clock trees' wider spacing rule is taken
off before global routing at both levels, because the router dropped one
clock net's rule every few rounds and never settled. Nets longer than
1,400 um are split by repair, just above the 1,344 um under which repeaters
add delay. Both levels then routed globally with no overflow (channel-route-7,
top-route-2).

Clock trees
-----------

Core clock in a channel
~~~~~~~~~~~~~~~~~~~~~~~

The channel's trees are built by the tool in the functional mode at the slow
corner, since the lane clock exists only there. They use ``sg13g2_buf_2`` to
``sg13g2_buf_16`` with a ``buf_16`` root and a buffer every 100 um of wire.
Sinks are clustered by 7 within 60 um, so that each leaf keeps room for one
more pin under Liberty's fanout limit of 8. Dummy loads are left out, because
the builder finds no layout for its inverter in a session with two corners.

The SRAM clock pins and the ``clk_core`` input of the lane clock mux are held
off the net while the tree is built. The builder would otherwise put the
SRAMs on a tree of their own, clocked well before the registers that feed and
take their data, and balance the mux input as a register. Afterwards each
SRAM goes on the nearest register leaf. The mux input goes on the level of
the core tree from which the mux and the lane tree below it end level with
the core leaves. In shift the lane and core flops are then clocked together,
and the capture paths between them need little hold repair.

Clock gates are ``sg13g2_slgcp_1`` behind ``rdo_clock_gate``. The extracted
tree clocks some gated register groups up to 0.3 ns before the registers that
feed them, so the channel's ECO applies bounded useful skew:

- A gate whose group misses setup at its inputs, while the group's outputs
  keep 0.10 ns and its functional hold 0.05 ns, gets up to six ``buf_4``
  ahead of its clock pin. The gate keeps its place in front of the group, so
  its enable is timed as before.
- No group is moved later than 0.6 ns after the channel's earliest
  ``clk_core`` register, which leaves the rest of the 0.8 ns skew limit to the
  top.
- Any clock buffer that drives more than 8 loads is cloned beside itself, and
  the clone takes half of the loads.

Unbounded, the step moved the products' clock gate 0.517 ns and spread
``clk_core`` over 0.938 ns inside the channel (channel-route-6). Bounded, it
moved the same gate 0.252 ns (channel-route-7).

==================================  ==================  ===============
figure at the slow corner           measured            run
==================================  ==================  ===============
``clk_core`` insertion in channel   1.73 to 2.11 ns     channel-route-5
``clk_core`` skew in channel        0.493 ns            channel-route-7
``lane_clk`` insertion in channel   1.70 ns             channel-route-5
lane spread in channel              0.061 ns            channel-route-7
==================================  ==================  ===============

The insertion of channel-route-7 was not recorded on its own.

Core clock in the top
~~~~~~~~~~~~~~~~~~~~~

The top's tree is built by our script, because the band is too long and thin
for one balanced tree. A first tree with one root at the centre put the
top's registers at 4.17 to 6.10 ns at slow, and its clock nets made most of
523 global-route overflows (a trial that led to top-cts-9). The tree is built
in these steps:

- Trunk. ``clk_core`` enters on the west edge at band height and runs along
  the band to the centre of the die, with a ``buf_16`` every 300 um.
- Channel branches. From the centre a branch runs along the band under each
  channel's ``clk_core`` pin and turns towards it, ending 20 um inside the
  band. It has a ``buf_16`` every 300 um, and its last repeater drives the
  pin.
- Zones. The top's sinks are cut into five zones of equal width along the
  band. Each zone root is fed from the centre through the same number of
  repeaters, and each zone gets its own tree from the tool (``buf_2`` to
  ``buf_8``, ``buf_16`` root, clusters of 8 within 60 um, a buffer every
  150 um). A clock net left with more than 8 loads is split by position into
  groups of at most 8, each behind one more buffer.
- Delay trims. At the slow corner on placement parasitics, each zone and each
  channel branch gets ``buf_4`` delay cells (about 0.13 ns each) until it
  reaches the latest of them. A zone is judged by the mean arrival at its
  registers, and a channel by its pin plus the middle of the latency that its
  timing view gives behind the pin. Trims on a branch go ahead of its last
  repeater, because a trim after it, at channel 1's 3.07 pF pin, added
  2.7 ns in the same trials. The trims run twice.
- Leaf trims. Inside a zone the registers behind clock gates come about
  0.4 ns after the ungated ones. Every early register group gets delay cells
  up to the arrival that all but the latest 2% of the groups reach. Ungated
  registers are trimmed on their leaf net. Gated registers are trimmed ahead
  of their gate, so that the gate keeps its place in front of them and its
  enable keeps its time. The channel branches are then trimmed once more to
  that arrival.
- Balance in the ECO. The top's ECO measures each zone's mean arrival at slow
  on the extracted wires and puts delay cells ahead of the zone's root until
  it reaches the mean of the channels' pin arrival plus the middle of their
  view latency. Every register of a zone moves by the same amount.

Trimming gated registers below their gate gave 0.577 ns of skew, but the
registers that drive the gate enables moved to 4.5 ns while the gates stayed
at 2.84 ns, and setup at the tree fell to -2.479 ns. Ahead of the gate the
leaf trims took 532 buffers instead of 1,713 (top-closure-1).

The ECO balance step was added after top-route-2. On the extracted wires of
top-route-2 the top's registers came out about 0.3 ns earlier than the
middle of the channels' latency (4.22 ns mean against 4.50 ns at slow). The
step has not been run yet, so no skew figure with it exists.

The top reads the channels' latency from their timing views, which are
written after the channel's clock tree, one corner to a session. The views of
channel-route-5 give the following minimum and maximum clock tree path behind
the ``clk_core`` pin (top-closure-1). Those of channel-route-6, on which
top-route-2 was built, were not tabulated.

======  ======================
corner  channel latency (ns)
======  ======================
slow    1.40 to 1.80
typ     0.92 to 1.19
fast    0.65 to 0.85
======  ======================

Our clock report measures ``clk_core`` from the pin to every core sink of
both levels. At the top it times the flat design, with each channel's netlist
and parasitics under its instance, so every channel sink sees the slew that
the top's branch delivers at the pin. The figures in the table below are
older estimates, in which a channel's sinks were counted as its pin plus the
latency of its timing view.

The view's latency is taken from an ideal pin, since the view drops the
driving cell of the clock ports. The channel's own clock report drives the
pin from the SDC's ``buf_4`` instead, which adds about 0.16 ns into the pin's
0.14 pF and a 0.23 ns slew at slow. Its figures are therefore about 0.25 ns
above the view's and must not be added to the top's arrival at the pin. On
top-route-8 with channel-route-11 at slow, the flat design puts the latest
``clk_core`` sink 1.823 ns behind ``u_channel3``'s pin, against 1.813 ns in
the view and 2.067 ns in the channel's own report.

======================================  ==================  ==============
run and parasitics                      skew slow, typ,     insertion slow
                                        fast (ns)           (ns)
======================================  ==================  ==============
top-route-1, extracted                  0.954, 0.655,       3.701
                                        0.475
top-closure-1, after the tree,          0.521, 0.363,       4.338
placement                               0.290
top-route-2 with channel-route-7,       0.914, 0.627,       4.717
extracted                               0.475
======================================  ==================  ==============

In top-route-2 the earliest sink is an input register of ``u_result_merge``
at 3.803 ns and the latest is in ``u_channel2`` at 4.717 ns, both at slow.
The skew misses its limit at slow only, widened by the channel's useful skew.

Lane clocks
~~~~~~~~~~~

Each lane clock runs from its north pin down the spine and along the band to
its channel's lane pins beside its 13 data bits. Every net of the bundle gets
a ``buf_4`` at the same stations, every 250 um, and the bundle is held
against repair. In the channel the clock passes the mux to a small tree.
Lane insertion is taken from the pin to the latest sink of the lane clock,
every register and gate that it reaches counted, by the clock report on the
flat design. The spread is that of a lane's 13 bits at their capture flops
against its own clock. Both hold at every corner.

==============  ========  ======================  ============================
target          limit     measured at slow        run
==============  ========  ======================  ============================
lane insertion  4.6 ns    2.639 to 2.835 ns       top-route-2, channel-route-7
lane spread     0.6 ns    0.267 to 0.400 ns       top-route-2, channel-route-7
setup slack     positive  3.181 ns, lane 2        top-route-2, channel-route-7
hold slack      positive  0.654 ns, lane 0        top-route-2, channel-route-7
==============  ========  ======================  ============================

Hold binds at the slow corner and is 1.172 ns at fast. The design review had
estimated about +0.8 ns of hold at slow, +1.2 ns at fast, +3.7 ns of setup
and 1.3 ns of insertion. The insertion came out about twice the estimate,
still within its limit.

Power
-----

===============  ===================  =========================================
level            signal layers        grid
===============  ===================  =========================================
``rdo_channel``  Metal1 to Metal5     Metal1 rails, TopMetal1 straps 2.2 um
                                      wide at 50 um pitch that are also the
                                      supply pins, Metal5 straps 2.0 um wide
                                      at 10 um pitch across each SRAM's
                                      Metal4 supply stripes
``rdo_top``      Metal1 to TopMetal1  Metal1 rails, TopMetal1 straps 2.2 um
                                      wide every 75.6 um over the top's rows,
                                      Metal5 straps 2.0 um wide at 12 um
                                      pitch across each bank, TopMetal2
                                      straps 4 um wide over the die joined to
                                      the channels' TopMetal1 pins
===============  ===================  =========================================

The TopMetal2 straps run east to west across the full width, at 40 um pitch
for each net, with VDD and VSS 16 um apart. At 4 um they are narrower than
the 5 um above which TM2.bR applies. Our TopMetal2 check on the final layout
of top-route-2 found no line wider than 5 um among 93 shapes.

Because the static IR drops of the two levels add, the limit of 3% per rail
is shared as 2.0% for the channel and 1.0% for the top. Each level is
measured with ideal supplies on its own supply pins.

The top's TopMetal1 straps keep 1 um clear of each channel instead of the
channel's 10 um placement halo. With the halo the straps stopped above the
band's first VDD rail (y = 835.38 um), which then had vias only at the die's
edges, and its drop rose linearly to 23.9 mV near the centre.

======  ===============  ===============  ==========================
rail    channel          top              top before the grid change
======  ===============  ===============  ==========================
VDD     0.059%           0.09%            1.994%
VSS     0.064%           0.12%            0.706%
======  ===============  ===============  ==========================

The figures are sign-off's static drop of channel-route-7, top-route-2 and
top-route-1.

Scan
----

The block has full scan with clock gating throughout. Clock gates are
``sg13g2_slgcp_1`` behind ``rdo_clock_gate``, with the test enable on
``scan_en``, and gated registers shift too. A gate in front of registers with
a reset also opens while that reset is low (the NCO phase, the tone
registers, the shot counts and the merge's drop counts). A reset that is low
from power-up has no falling edge, and those registers would otherwise keep
their power-up value. Chains follow clock domains, so no chain crosses
between the lane tree and the core tree and no lock-up latch is needed.

========================  ======  ========================  ==========
chain                     domain  input                     flops
========================  ======  ========================  ==========
channel c, chain 0        lane    ``scan_in[4c]``           242
channel c, chains 1, 2    core    ``scan_in[4c+2:4c+1]``    1,343 each
channel c, chain 3        core    ``scan_in[4c+3]``         1,341
top, chains 16 to 18      core    ``scan_in[18:16]``        944 each
top, chain 19             core    ``scan_in[19]``           943
========================  ======  ========================  ==========

Each chain ends on the ``scan_out`` bit of the same index. The lengths are
from the scan chain reports of channel-route-7 and top-route-2. The longest
chain needs 1,343 shift cycles, 53.7 us at 25 MHz.

Chains are stitched by location after global placement. In the channel the
flops are ordered in rows 40 um high, taken east and west in turn, and the
core flops are cut into three stretches of equal length. In the top they are
ordered in columns 40 um wide, up and down in turn, and cut into four chains
that run east to west, so that each ends on a register near the west pins.
Every chain starts behind an input buffer and ends on a ``buf_2`` beside its
last flop. No chain ends on a synchronizer's first stage, so that a possibly
metastable bit never reaches a scan output. The lane chain of channel-route-7
ends on a FIFO word. ``test_mode`` bypasses the reset synchronizers, and the
resets are then controlled from the pins.

Outside test mode the top holds ``scan_out[15:0]`` low, by an AND with
``test_mode`` after each channel's chain ends. A far channel's chain would
otherwise drive its west pin over about 3 mm of wire in every functional
cycle, which missed the 3.2 ns output budget by 0.617 ns at ``scan_out[13]``
(top-route-1). The top's own chains stay timed in func. ``test_mode`` now
feeds the 16 AND gates as well as the channels and the reset synchronizer, so
the route stage buffers its port and lifts its case analysis for the first
electrical repair. Without that its net read 3.99 ns of slew at slow against
2.51 ns (top-closure-1).

In shift the lane chains' ports are bounded by a maximum delay rather than
timed against ``clk_core``, because the channel's view times them against
``lane_clk`` (interface specification, section Scan). In func the exceptions
on the lane chains' outputs were removed, since ``test_mode`` holds those
outputs low and the exceptions matched no path (top-route-2).

In shift and capture the tester holds the lane inputs (``lane_data*`` and
``lane_frame*``) steady. The front-end launches them on its own forwarded
clock, which scan test does not control, so a captured lane value would not
be repeatable. The shift constraints therefore bound only the wire from these
pins to the channels.

The scan shift simulation passes through all 20 chains of top-route-2 (46
items) and all four chains of channel-route-7.

Repair and ECO
--------------

Both levels repair on placement estimates after placement and after the clock
tree, then on global-route wires, then by an ECO on the extracted routed
database. Electrical repair comes first and last at global route, with 20%
margins on slew and capacitance for the detailed router's detours. Rebuffer
chains of four or more cells that timing repair strings on side paths are
taken out again. The ECO moves only new and resized cells, rebuilds the wires
of every net whose pins changed or moved, and repairs antennas with diodes
only, since a jumper on a routed net leaves wiring that the detailed router
refuses.

Wire estimates use per-layer RC fitted to the kit's extraction of 41,470 nets
of the routed channel of channel-route-5. The platform's table had given
Metal5 0.086 pF/mm against 0.221 pF/mm extracted and Metal2 2.54 ohm/um
against 0.44 ohm/um, and vias 2 ohm against 20 ohm. The fitted values are
scaled by 1.12 at slow and 0.88 at fast, as sign-off scales its loads. The
ECO rounds, the top's finish and the channel's timing views read the
extracted parasitics with the same scaling.

The channel's ECO runs three rounds, each from the database and extraction
of the one before. A full round applies the useful skew of the section Clock
trees, sizes SRAM input drivers, clones clock buffers, and repairs
electrical limits, setup with a 0.10 ns margin and hold with 0.03 ns. It then
repairs electrical limits again, sizes up every single-strength driver whose
load reads over 260 fF, and repairs hold once more. The last round only
sizes cells and swaps pins for setup and adds hold buffers, so that the rest
of the netlist and its wires stand as the round before left them. A last
scripted stage then takes every driver that the timer still reports over its
slew or capacitance limit: it gets the next strength of its footprint, or a
``buf_4`` beside it that drives its net where no stronger size exists. The
stage reroutes what it touched and fails if any driver is left over its
limit.

The top's ECO first balances the clock zones (section Clock trees). It then
puts a ``buf_4`` beside every driver that carries more than 95% of its
Liberty limit at slow and has loads farther than 40 um away, and moves those
loads behind it. Last it resizes for setup without buffering and repairs hold
with a 0.03 ns margin. A first ECO that also buffered for setup put a ``buf_1`` on a 0.25 pF net and
fell from -0.423 to -0.820 ns (top-route-1).

Closure decisions
-----------------

Each change below followed a run's reports, and the bench passes after each.
The RTL changes behave the same in every cycle outside reset, but for the
last two, which add a cycle to the decision latency (16 of 17) and move the
cycle in which a window takes its boundary.

=====================  =================================  ===============================
change                 cause                              result
=====================  =================================  ===============================
ABC target 4,500 ps    setup -0.729 ns at placement,      -0.115 ns (channel-place-2)
                       rebuffer chains up to 52 cells
                       (channel-place-1)
channel reshape        die 1.47:1 (top-place-1)           2.23:1 (top-place-2)
timebase copy          32-bit ripple, -1.72 ns at         load added in two halves, the
                       global route (channel-grt-1)       count still a 30-gate ripple
                                                          (channel-route-3)
registered selects     -2.587 ns at global route from     no longer among the worst paths
                       ``grant_tone`` (channel-route-2)   (channel-route-3)
Booth, Kogge-Stone     30-gate ripple and 40-gate         -0.022 ns at placement, 1.3%
                       products (channel-route-3)         more area (channel-route-4)
held outline           channel grew to 2,006.40 x         1,989.60 x 824.04 um, 53.7% at
                       831.60 um (channel-route-4)        start (channel-route-5)
repair at route        172 pins over 300 fF, -0.869 ns    57 pins, -0.383 ns at sign-off
                       at sign-off (channel-route-1)      (channel-route-4)
fitted wire RC         67 pins over capacitance           8 (channel-route-6), 0
                       (channel-route-5)                  (channel-route-7)
``early_valid``        1.7 ns of a 6.7 ns worst path      -0.455 to -0.152 ns at sign-off
                       (channel-route-5)                  (channel-route-6)
select copies          -0.734 ns at global route          -0.065 ns at sign-off
                       (channel-route-6)                  (channel-route-7)
bounded useful skew    0.938 ns channel spread            0.493 ns (channel-route-7)
                       (channel-route-6)
SRAM drivers, clones   1.54 ns slew, a 16-load clock      electrical passes
                       buffer (channel-route-7, first     (channel-route-7)
                       sign-off)
gates open in reset    gate-level simulation failed       passes from every start
                       from random starts                 (channel-route-7, top-route-2)
                       (channel-route-5, top-route-1)
zoned top tree         registers at 4.17 to 6.10 ns       spread 0.99 ns (top-cts-9)
                       from one root (trial)
views after the tree   tree balanced to a view without    insertion 4.70 to 5.69 ns to
                       the channel's tree (top-cts-9)     3.70 ns (top-route-1)
leaf trims, new view   skew 0.954 ns (top-route-1)        0.521 ns at the tree
                                                          (top-closure-1), 0.914 ns
                                                          extracted (top-route-2)
grid 1 um clear        VDD drop 1.994% (top-route-1)      0.09% (top-route-2)
merge count gate       -0.267 ns at the gate enables      +2.10 ns at global route
                       (top-route-1)                      (top-closure-1)
``scan_out`` AND       -0.617 ns at ``scan_out[13]``      constant in func
                       (top-route-1)
channel input buffers  33 pins over capacitance, 7        3 over capacitance, none over
and clock split        over slew, 5 clock buffers with    slew or fanout (top-route-2)
                       16 loads (top-route-1)
reset wire budget      flat shift setup -0.114 ns         +0.940 ns (top-route-2)
                       (top-route-1)
``lengths_bad``        -0.999 ns at the shot schedulers'  setup +0.162 ns at sign-off
                       gates (top-closure-1)              (top-route-2)
top ECO sizing only    -0.820 ns after the first ECO      -0.245 ns after the second
                       (top-route-1)                      (top-route-1)
operand register       select and products 6.4 ns of      +0.218 ns at sign-off
                       7.14, -0.206 ns at sign-off in     (channel-route-9), +0.314 ns
                       the clean rebuild                  (channel-route-10)
                       (channel-route-8)
boundary a cycle       the operand register takes 3       the worst case found leaves 2
later                  cycles from the boundary's         cycles (boundary_contention)
                       schedule
boundary on            synthesis merged the settle        RTL match passes
``x_load``             registers into the tail's          (channel-route-10)
                       ``y_valid``, RTL match failed
                       (channel-route-9)
gated branches,        port skew 0.584 ns at slow and     port skew 0.196 ns, no antenna
antenna sinks          2 antenna nets after the top ECO   violation (top-route-7)
                       (top-route-6)
revision 2.0 outline   46.4% at the start in the channel  52.5% and 51.8%, channel 65.0%
                       and 48.7% in the top region, from  at the end (channel-route-13)
                       the sizing's growth allowance
gated branch by        queue gate's clock 4 buffers up,   2 buffers, 0.402 ns earlier,
measured arrival       enable -0.093 ns at sign-off       setup met at sign-off
                       (top-route-9)                      (top-route-10)
=====================  =================================  ===============================

The committed flow made channel-route-10 and top-route-6 from a clean
checkout, by ``make -j2 signoff NUM_THREADS=8`` at commit 99ae702. The channel
passes sign-off with +0.314 ns of setup at slow and +0.057 ns of hold at fast.
top-route-6 met setup and hold but failed two checks that its ECO caused: the
antenna rule on two long nets in the band that the ECO's reroute left on
Metal3, and port skew at slow (0.584 ns against 0.5) at the command decoder's
gated ``first_word`` registers. The ECO now takes a late gate's clock higher in
its zone's tree, gives a buffer still over the antenna ratio a larger input
and stops on any antenna violation left. top-route-7, the finish stage run
again on top-route-6's routed database, passes sign-off with +0.195 ns of
setup and +0.048 ns of hold (runs/rdo_channel_closure.rst and
runs/rdo_top_closure.rst). Flat timing passes with +0.122 ns of setup and
+0.011 ns of hold. The channel's flow, which times the cells with the kit's
slower Liberty, ends at +0.135 ns.

Verification
------------

The reference model in model/ computes the arithmetic of the interface
specification bit for bit: NCO, mixer, sub-sums, decision, update with dither,
histogram and result words. Its tests run in CI and include a drift test, in
which a centroid with a small alpha must follow a slow drift and settle
without bias. ``model/make_cases.py`` writes the inputs and expected words of
the testbench runs into tests/cases/.

The self-checking top-level testbench is written from the interface
specification, not from the RTL. It checks each
result word against the model's words, per source in order, and the channel is
tested where it stands. Its runs:

=====================  ============================================================
run                    what it checks
=====================  ============================================================
workload               all eight tones busy with mixed windows, contexts and table
                       packets, refused and read-back commands, all clocks at their
                       specified periods, no decision dropped at 125 MS/s, and the
                       activity for power
throughput             16-sample windows on all tones with the lanes at the core
                       clock's period, prints ``FIGURE decisions_per_16_cycles``
                       (at least 8) in steady state
latency                one tone without contention, prints ``FIGURE
                       decision_latency_cycles`` from the timestamps (at most 17,
                       built to 16)
update_order           back-to-back 16-sample windows on one context for both tones
                       of a channel with a large alpha, each decided with the
                       centroids left by the one before, update values and dither
                       against the model
r1_full_scale          4,096-sample windows at full scale, in phase and at several
                       offsets
reset_core             core reset alone at its minimum length in mid-traffic and in
                       each cycle of a crossing, ports quiet during reset, a
                       command in the first cycle after it
reset_lane             each lane reset alone at its minimum length in mid-shot and
                       in each cycle of a crossing, aborted words with their
                       counts, centroids and histograms untouched, the next shot at
                       a frame bit
reset_all              all resets together at their minimum length, then traffic
reset_first            a window that starts at the first lane sample after each
                       lane, core and full reset, decided against the model
reset_race             lane resets just after a window's last capture with the FIFO
                       drained, the window aborted and never decided with a stale
                       entry (only with random synchronizer latency)
boundary_contention    both tones of every channel at the lanes' fastest rate,
                       one with back-to-back 16-sample windows, the other with
                       one-window shots on alternating contexts that take the pair
                       just ahead of the first one's boundary recompute; every
                       word, so a stale boundary fails it
reset_skew             core resets with the top's synchronizer forced one edge
                       ahead of the channels and then one edge behind them, every
                       decision of each channel due 16 cycles after its timestamp
reset_queued           shots queued in the top through a long lane reset and a
                       minimum-length one in mid-shot, the lane clock running at
                       7.2, 8.0 and 11 ns and at the core clock's period, each
                       started on the first framed sample after the release
reset_twice            two minimum-length lane resets in a row in mid-shot, the
                       first 0 to 7 core cycles after the capture of a window's
                       last sample and the second once the core side has seen the
                       first release, the lane clock at 8.0, 7.2 and 11 ns and at
                       the core clock's period, each tone's first queued shot left
                       after them started on the first framed sample (the first or
                       second sample kept), and each aborted word stamped by its
                       own reset
r2_centroid_load       centroid loads in the cycles around prefetch, decision and
                       update write of a repeated shot on both tones of every
                       channel, bit 49, read-back of the loaded values
r5_bank_collision      ``res_ready`` patterns that give even and odd occupancy,
                       with bursts of eight decisions, order and content, then
                       windows of 16 and 17 samples on the two tones so that
                       every channel's words meet at the merge at every spacing,
                       with no word dropped or repeated
r6_table_write         table writes during long shots while other channels decide,
                       the table flag, short stops of every lane clock, a SHOT to
                       a full queue (reason 1)
commands               registers of all tones, refused commands, table packets
                       that wrap, histogram reads with clear and centroid reads
                       while updates run
sram_enables           core resets that fall 0.2 ns before a clock edge or at a
                       random place in the cycle, inside centroid update writes,
                       histogram increment writes and NCO table reads;
                       ``A_MEN``, ``A_WEN`` and ``A_REN`` of every channel SRAM
                       change only in the time step of a rising edge of ``A_CLK``
register_sweep         TAIL_WEIGHT, SUM_SHIFT, PROJ_SHIFT or ALPHA of each tone
                       written in every cycle around a window, and each result
                       from the old or the new value alone
=====================  ============================================================

The reset runs check by properties rather than word for word, and the gate
level runs of the sign-off repeat all runs from random start states. The
goals are ``bench_decisions_per_16_cycles`` (at least 8) and
``bench_decision_latency_cycles`` (at most 17). ``scripts/bench_jitter.sh``
(``make bench-jitter``) runs reset_lane, reset_all, reset_race and
reset_queued with random synchronizer latency on seeds 1 to 8, in CI, and
``make bench-jitter-bad`` shows reset_race failing with the status guard
removed. reset_race fails at once without ``RDO_SYNC_JITTER`` and
``+jitter_seed``, because it cannot show the race there.

reset_skew runs only with ``RDO_RESET_SKEW``, which lets the testbench force
the top's synchronizer, so it runs in CI through
``tests/reset_skew/reset_skew.sh`` and not in sign-off, whose mutation run
flattens the synchronizer away. The top and each
channel synchronize ``rst_core_n`` on their own, so they can leave reset on
adjacent edges, and the channel's copy of the timebase is right only because
it takes the top's value. With ``bad`` the same script shows the run
failing on a timestamp when the copy never takes that value.

sram_enables likewise runs only with ``RDO_SRAM_ENABLES``, because its
monitor reaches each SRAM macro by its instance path, which the netlist and
mutation runs of sign-off do not keep. The result banks are watched but not
checked, because a core reset loses their contents anyway.

Four testbenches of the channel alone answer survivors of the mutation runs.
Each is written from the interface specification and runs in CI beside the
same bench on a copy of the RTL with the survivor planted, which must fail.

=====================  ============================================================
bench                  what it checks
=====================  ============================================================
``bench-cfg``          the configuration port's read order and read data against
                       register, table, centroid and histogram requests
``bench-core-reset``   core resets in mid-traffic from random and all-ones starts,
                       released close to and away from a clock edge: ready and
                       valid outputs low up to the second edge after release, no
                       read word inside a reset, ``cfg_rdata`` held between words
``bench-table-hold``   table writes at the full command rate through long shots
                       until the FIFO holds eight samples, every decision against
                       the bench's model, lanes at 8.0 ns and 7.1428 ns
``bench-turn``         centroid writes into one tone in every free cycle while the
                       other tone decides, its decisions right and bit 49 clear
=====================  ============================================================

Two builds of the top testbench cover faults that sign-off's bench run cannot
build. Each runs in CI beside the same build on a copy of the RTL with the
fault planted from tests/NAME/fault.patch, which must fail.

======================  ===========================================================
build                   what it checks
======================  ===========================================================
``bench-sram-enables``  the sram_enables run on three seeds
``bench-one-tone``      the latency run, on tone 0 of channel 0 alone, with
                        ``TONES`` = 1 and the RTL's assertions on (Verilator
                        ``--assert``), every word against the case
======================  ===========================================================

Survivors that no legal input can show are proved so by SBY under
tests/formal, each folder with a note of its model, assumptions and results:
the projection tone's and the tail's ``y_valid`` resets, the integrator's
early clear, the result bank's idle read enable, the boundary order (outside
the five cycles in which a write meets a window's end), and the lane FIFO's
full flag, which never rises while the lane clock is no faster than
``clk_core``. The last proof takes about 11 minutes and runs outside CI
(``make formal-fifo-never-full``).

Every survivor of the two mutation samples of release 1.1 (channel-route-11
and top-route-8) has an answer. Each answer is a test or proof of the
project that sign-off's mutation run does not include, so the sign-off
figures of those runs stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - sample
     - survivor
     - answer
   * - top
     - projection tone never reset, early clear, result bank idle read, the
       tail's ``y_valid`` never reset
     - SBY proofs of equivalence (``make formal``)
   * - top
     - read-busy value, the timebase copy's load
     - killed by ``bench-cfg`` and ``bench-skew``
   * - channel
     - the core reset synchronizer's test bypass, ``cfg_rvalid`` and
       ``second_pending`` never reset
     - killed by ``bench-core-reset``
   * - channel
     - lane FIFO half-full flag
     - killed by ``bench-table-hold``
   * - channel
     - boundary turn held at tone 1
     - killed by ``bench-turn``
   * - channel
     - lane FIFO full flag in one entry's write enable
     - proved never to matter while the lane clock is no faster than
       ``clk_core`` (``make formal-fifo-never-full``, outside CI)
   * - top (two), channel (one)
     - a boundary request kept after its grant, an extra boundary grant
     - SBY proofs that every boundary a window reads is stored as in the
       design, outside the five cycles in which a write meets a window's
       end, where the interface specification allows both outcomes

Two of these answers are weaker than a kill. The boundary-order answer is
two proofs on the decision unit alone, joined by an argument written beside
them, and not one proof of output equivalence. Its model of the windows is
also looser than the shared sample stream. The never-full proof rests on
the lane clock being no faster than ``clk_core``, which the requirements'
125 MHz against 140 MHz gives.

Sign-off is the installed ``signoff`` command, run on each level with its
configuration in signoff/. Our own scripts cover what it does not measure, and
each is shown failing on a planted fault.

===========================  ==================================================
script                       checks
===========================  ==================================================
flat timing                  setup and hold across both levels from each
                             level's final netlist and parasitics, both modes,
                             slow and fast corners; every driver left without
                             parasitics is listed, and one on a timed net fails
lane capture report          per lane and corner, the spread of the 13 bits
                             against the lane clock, setup and hold margins,
                             lane clock insertion
clock report                 ``clk_core`` insertion and skew and lane clock
                             insertion over every sink of both levels, on the
                             flat design, at every mode and corner
floorplan rules              utilization of each channel and of the top region,
                             keep-outs, pin sides and order, macro orientation,
                             edge and pin direction, band and spine sizes,
                             chains, routing layers
TopMetal2 spacing            parallel TopMetal2 lines on the final layout
scan shift simulation        a pattern through each of the 20 chains
four-state reset simulation  in Icarus, no control output unknown after reset
four-state one-tone run      in Icarus, ``TONES`` = 1 through one shot: no
                             control output unknown after reset, the words
                             against the interface specification, and no
                             constant index past a vector's bounds
===========================  ==================================================

CI runs the model tests, ``signoff run --only lock,design,bench,coverage,mutants``
on the top and ``--only lock,design,bench`` on the channel, the four-state
reset simulation and one-tone run with their failing-input test, and the
test of the stage records. It runs the channel's flow through global placement with the
channel's floorplan rules and their failing-input test, and
``signoff run --early`` on the channel's placed database and on the top's
synthesized netlist. ``make signoff`` rebuilds both levels from a clean
checkout and runs the command, flat timing, the lane capture and clock
reports, the TopMetal2 check and the scan shift simulation. The four-state
simulations run in CI on the RTL. The top's floorplan rules run in
neither CI nor ``make signoff``.
