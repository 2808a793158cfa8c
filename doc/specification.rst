Tourmalet-RDO specification
===========================

Tourmalet-RDO is the readout integrator of the spin-qubit controller. It takes
four ADC lanes from the reflectometry front-end and demodulates two readout
tones per lane. Each tone is integrated over a programmed window, and the
integral is projected onto the normal between a singlet and a triplet centroid
to decide the spin state. An online k-means step then moves the centroid that
was chosen. Decisions and read-back data leave on a 64-bit result stream, and
the block is configured in-band over a 32-bit command stream. It is built in
IHP SG13G2 with a 140 MHz core clock, from about 83,000 cells and 18 SRAMs.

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

===============  ===========  ===============================
level            modes        cell estimate
===============  ===========  ===============================
``rdo_channel``  func, shift  18,000 per copy
``rdo_top``      func, shift  11,000 besides the four channels
===============  ===========  ===============================

The sizing parameter is ``TONES`` in ``rdo_pkg``, the number of tones per
channel. It is planned at 2, and 1 is also accepted. It sets the number of
NCOs, mixers, integrators and NCO table SRAMs in a channel, while the centroid
and histogram SRAMs keep their size. All figures in these notes are for
``TONES`` = 2.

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
against the pin.

Only the FIFO's Gray-coded pointers, the FIFO entries and the lane reset
status cross between a lane clock and ``clk_core``. The pointers and the
status pass through two-flop synchronizers (``rdo_sync_bit``). In func the
constraints bound these paths with a datapath-only maximum delay of one period
of the launching clock, so that no bit of a pointer value arrives after the
next value has been launched.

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
corners. This closes case S2 of the design review.

Resets
~~~~~~

Resets are active low and asynchronous at the pins. Each domain of each level
has a two-flop reset synchronizer (``rdo_reset_sync``), which asserts at once
and releases on the second rising edge of that domain's clock. The domains are
reset as follows:

- the core side of the top and of all four channels by ``rst_core_n``,
- the write side of lane N (capture register, write pointer, read pointer
  synchronizer) by ``lane_rstN_n`` or ``rst_core_n``,
- the read side of channel N's FIFO by ``rst_core_n`` or the lane reset
  status, which is the write side's reset state brought into the core domain
  by a two-flop synchronizer.

The FIFO therefore restarts empty on both sides after either reset. The core
reset restarts the whole block and loses all shots without a result word. A
lane reset alone ends the channel's active and armed shots with one aborted
word each, because samples were lost and the NCO phase no longer matches the
signal. The effects at the ports are stated in the interface specification,
section Resets.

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
  window ends, since a shot needs early <= window - 4.
- Projection, update and boundary share two signed 17 x 17 multipliers with
  two pipeline stages. Each of these operations starts one product on each
  multiplier in the same cycle.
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
table flag (bit 50). A long ``TABLE_WRITE`` at the full command rate therefore
runs at full rate until the FIFO holds eight samples, and then at the rate of
the free table cycles (one in nine at 125 MS/s). No sample is lost, and the
command stream waits a few cycles per word at most.

The result queue holds eight words. A lane reset ends at most four shots at
once (one active and one armed per tone), and each aborted word waits until
the windows already in flight are decided. The queue takes the whole burst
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
     - parses packets at one word per cycle, writes registers, tables and
       centroids, sends reads, checks and queues shots
     - packet state, reserved room in the result buffer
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

The decoder does not wait for a window or a lane clock. It holds ``cmd_ready``
low only until the result buffer has room for the words that the command
returns, and it reserves that room when it takes the header. A ``SHOT`` to a
full queue is accepted and discarded, and returns a rejected word (reason 1)
with the same no-drop guarantee as read-back words. The queue depth is four
shots per tone (design review S5).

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
built to the stages below, which give 15.

=====  ======================  ================================================
cycle  unit                    stage
=====  ======================  ================================================
0      ``rdo_lane_fifo``       last sample leaves the FIFO, timestamp taken
1-2    ``rdo_nco``             sample waits for its table word, quadrant fold
3-4    ``rdo_mixer``           I and Q products, rounding to 20 bits
5      ``rdo_integrator``      last accumulation, sub-sums final
6      ``rdo_decision``        late sum plus the weighted early sum
7      ``rdo_decision``        shift and saturation to 16-bit x
8-9    ``rdo_decision``        projection products on the shared pair
10     ``rdo_decision``        sum, subtraction of b, sign, Pr and bin
11     ``rdo_channel_result``  result word formed
12     ``rdo_channel_result``  channel output register
13     ``rdo_result_merge``    top input register
14     ``rdo_result_merge``    merge
15     ``rdo_result_buffer``   output register, bypassing the banks when empty
=====  ======================  ================================================

The 2 cycles left under the limit are kept for one more register on a long
wire, for example across the band. Contention adds cycles when both tones of
a channel end windows in the same cycle, when several sources meet in the
merge, and when ``res_ready`` is low. The latency run measures the figure from
the timestamps.

Centroid updates
----------------

A tone's centroids and boundary must reflect window n before window n+1 is
decided, with 16-sample windows. Window n+1 ends at the earliest 16 cycles
after window n, so its projection starts at cycle 24 of window n. By then the
update of window n must be in the tone's copy and written to the SRAM, and the
new boundary must be complete. The schedule, in cycles of window n:

=====  ======================================================================
cycle  work
=====  ======================================================================
8      projection products started (pair slot 1)
10     decision
11     update products ``alpha * (x - C)`` for I and Q started (pair slot 2)
13     dither added, shift, new centroid in the tone's copy
14     SRAM write requested, n and s formed from the new copy
15     boundary products ``n_I * s_I`` and ``n_Q * s_Q`` started (pair slot 3)
17     b summed, boundary complete
24     projection of window n+1 starts
=====  ======================================================================

Without contention the boundary is complete 7 cycles ahead of need. Each tone
uses three cycles of the pair per window, which is 6 of the 32
multiplier slots in 16 cycles, and two tones use 12. The operations of one
tone's windows are at least three cycles apart (cycles 8, 11, 15 and 24), so
at most one of them competes in any two consecutive cycles. Under contention a
projection therefore waits at most one cycle and an update at most one. A
boundary recompute waits at most two, one for the other tone's projection or
update and one for an alternating recompute of the other tone. The boundary is
then complete at cycle 21, still 3 cycles ahead.

The SRAM write is the only SRAM access on this path, because the next window of
the same shot takes its copy from the bypass. Update writes have the SRAM port
first, then the reads that arm a shot, then command accesses. A command write
to the same context waits only while an update of that context lies between
decision and SRAM write (cycles 11 to 14), so no load is lost (design review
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
pointer value from the reset is used. RTL simulation with ideal synchronizers
cannot show this race, and the fix rests on this structure. The reset runs check
that it changes nothing in normal operation.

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
the third cycle after a request.

This registered access follows from the SRAM Liberty. At the slow corner the
clock to A_DOUT delay is 5.13 to 5.23 ns of the 7.14 ns period, which leaves
about 1.1 ns for skew and setup. Every read data bus therefore goes straight
into a register placed beside the macro, with no logic in between. The input
hold requirement is 0.97 to 1.05 ns at the slow corner and 0.36 to 0.41 ns at
the fast one, more than a register beside the macro gives by itself. All macro
inputs are therefore driven from registers, and hold repair will add about two
delay cells to each. The 64-bit macros have about 139 driven inputs and the
32-bit ones about 75, which gives about 700 delay cells per channel and 560 in
the top. We budget about 3,400 delay cells over the block.

Floorplan
---------

The die is a rectangle of about 2.2:1, with a channel in each quadrant. The
top owns a north spine, from the north-edge pins down between the two
northern partitions, and a band across the full width at mid-height between
the two rows.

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
orientations bring all four pin groups to the centre of the band. The two
southern partitions are 30 um apart, a plain channel, centred under the
spine.

The wide interfaces sit on the north edge at the head of the spine, in the
front-end's and sequencer's order from west to east: lane 0, lane 2, command,
result, lane 1, lane 3. Within a group the bits ascend from west to east.
Clock, reset and test pins sit on the west edge, where the band meets it. All
four lanes run down the spine, and lanes 1 and 2 cross the top to the far
side, as the pin order requires. The command decoder, the result merge and
the timebase sit in the band under the spine, and each shot scheduler sits
beside its channel's pins. The two result banks stand in the outer halves of
the band's arms, so that the cut next to the spine stays clear of them.

Inside a channel
~~~~~~~~~~~~~~~~

The four SRAMs are not rotated. Their supply stripes run upright on Metal4 and
must be crossed by the channel's Metal5 straps, which would run parallel to
them on a rotated macro. Their pins, all on one long edge, face the logic.

- The outer long edge (north in R0) takes the 64x64 centroid SRAM and the
  histogram SRAM, next to ``rdo_decision``.
- The two NCO tables stand on the outer 850 um of the band-facing edge,
  mirrored so that their pins face the logic, next to the mixers.
- The lane capture register and the FIFO sit at the lane pins.

The outer edge holds 784 + 417 = 1,201 um of macros, and the band-facing edge
850 um of macros beside the 700 um of pins. The flow finds the units by query
and places the macros from this data flow.

First sizes
~~~~~~~~~~~

These sizes come from the estimates and will be recomputed from the first
synthesis. Utilization is cells and macros over the region's area, measured
by a script of ours at each level.

=================  ==============  ============================================
quantity           figure          derivation
=================  ==============  ============================================
channel cells      340,000 um2     estimate, with scan flops at 64 um2 and hold
                                   delay cells
channel SRAM       199,000 um2     3 x 49,489 + 50,489 um2
channel area       1.02 mm2        539,000 um2 at 53%
channel outline    1,560 x 652 um  width from the band-facing edge (850 + 700
                                   um and margin), height from the area
top cells          200,000 um2     estimate
top SRAM           186,000 um2     2 x 93,181 um2
top region needed  0.70 mm2        386,000 um2 at 55%
=================  ==============  ============================================

A 10 um margin surrounds the partitions. With a band of height B and a spine
of width W, the top region is (3,140 + W) x B + 662 x W um2 and the die is
(3,140 + W) x (1,324 + B) um. The margin, the plain channel and the strips
beside the southern pair are not counted.

===================  ====  =====  ==========  ===========  =============
version              band  spine  top region  utilization  die (um)
===================  ====  =====  ==========  ===========  =============
before review        170   100    0.617 mm2   62.6%        3,240 x 1,494
after R8             180   165    0.704 mm2   54.8%        3,305 x 1,504
after R10, starting  200   120    0.731 mm2   52.8%        3,260 x 1,524
===================  ====  =====  ==========  ===========  =============

Band and spine are in um. The die ratios are 2.20:1 after R8 and 2.14:1 for
the starting outline.

The band's height is the larger of two needs. The banks are 119 um high and
need their halos. The routing cut next to the spine is crossed, on each side,
by both channels' ``cfg_*``, ``res_*`` and ``timebase_*`` ports, the buses to
two shot schedulers and one result bank's data and address, and on the west
side by the west-edge pins. At the port widths of the interface specification
that is about 670 nets on the east side and 700 on the west. The nets cross on
Metal3 and Metal5 at 0.48 um pitch, which gives 4.17 tracks per um of band
height. At 70% use a band of B um carries 2.92 B nets. A 200 um band
therefore holds about 580 nets, and the full widths need about 240 um.

The starting 200 um band therefore works only with narrower buses across the
cut, which we prefer to giving up the top's utilization. One write bus
per side, shared by both channels' configuration writes and their shots,
brings the count to about 490 nets (170 um). The design review counted 545
usable tracks in 170 um after the global router's adjustments, about 77% of
the raw tracks. The first synthesis and the first global route of the top
decide between the narrower buses and a higher band.

The spine carries 156 lane, command and result nets. At 120 um, with Metal2
and Metal4 at 0.42 um pitch and TopMetal1 at 2.28 um, that is about 25% of its
vertical tracks. Its width is set so that the top region starts at 55%. At
the first estimates and a 200 um band that is about 86 um (35% of its tracks),
so the starting outline is on the generous side. The outline is fixed at RTL
freeze.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below follow from the first synthesis of each level and the
placements recorded under runs/ (channel-synth-1, channel-place-3,
top-place-1, top-place-2), with the rules above. The channel came out at
twice the estimate, so its outline was recomputed: the die's 2.2:1 ratio with
two channels side by side plus the spine, and two rows plus the band, fixes
the channel at about 2.4:1.

========================================  ======================================
quantity                                  figure
========================================  ======================================
channel cells                             36,904 by unit, 33,278 flat, 4,211 flops
channel cell area after scan              538,352 um2, grown 22% for ties, tree and repairs
channel outline                           1,989.60 x 824.04 um (1,616,630 um2 core, 53%)
top cells                                 8,839 logic, 3,770 flops
top cell area after scan                  294,214 um2, grown 19%
nets across the band cut, per side        550 (west) and 557 (east), counted after placement
band and spine                            203.0 um and 170.1 um
die                                       4,169.28 x 1,871.10 um (7.80 mm2, 2.23:1)
========================================  ======================================

At RTL freeze the channel's outline is held at 216 rows, 1,989.60 x
824.04 um. The frozen RTL and the Booth and Kogge-Stone maps give 548,332 um2
of cells (35,406 flat), so the channel starts at 53.7% instead of 53%, and
the top keeps the die above.

Clock trees
-----------

``clk_core`` enters on the west edge at band height and runs as a trunk along
the band to the centre. From there it branches to the four channels'
``clk_core`` pins and to the top's registers and banks. The four channel
copies have nearly the same internal latency, and the top's sinks are delayed
to match it. Each lane clock runs down the spine beside its 13 data bits, as a
bundle with matched repeaters on the same layers, to a small tree in its
channel behind the clock mux. In shift, the channel balances the mux branch to
its core sinks, so that the capture paths between lane and core flops need
little hold repair.

==============  ======  ============================  ============
target          limit   budget in the top             in a channel
==============  ======  ============================  ============
core insertion  5.1 ns  2.0 ns to each channel pin    3.0 ns
core skew       0.8 ns  0.2 ns between channel pins,  0.4 ns
                        0.2 ns for the top's sinks
lane insertion  4.6 ns  2.6 ns to the channel pin     1.5 ns
lane spread     0.6 ns  0.3 ns                        0.3 ns
==============  ======  ============================  ============

The top balances its own registers and banks to the channels' internal
latency, which it reads from the final channel's timing views (minimum and
maximum clock tree path behind the ``clk_core`` pin).

======  ======================
corner  channel latency (ns)
======  ======================
slow    1.40 to 1.80
typ     0.92 to 1.19
fast    0.65 to 0.85
======  ======================

The top's sinks are cut into five zones along the band, each with its own
tree. At the slow corner, buffers are added in three steps:

- at each zone's root, until the zone's mean arrival reaches the latest
  group;
- ahead of every group of early registers, up to the arrival that all but
  the latest 2% of the groups reach, because the registers behind clock
  gates come about 0.4 ns after ungated ones (ungated registers are trimmed
  on their leaf net, gated ones ahead of their gate, so that the gate keeps
  its place in front of them);
- at each channel branch, until the channel's pin plus the middle of its
  latency reaches that same arrival.

The balance is set at the slow corner, and the clock report checks it at all
three. Every clock net keeps within Liberty's fanout limit of 8.
A net that the tree builder leaves with more loads is split by position, each
group behind one more buffer.

Core insertion and skew are taken from the ``clk_core`` pin to every core sink
of both levels. Lane insertion is taken from the pin to the capture flops, and
lane spread is the spread of a lane's 13 bits at their capture flops against
its own clock, at every corner. The design review worked the lane input window
through for lanes 1 and 2. It estimates hold margins of about +0.8 ns at the
slow corner and +1.2 ns at the fast one, about +3.7 ns of setup margin, and an
insertion of about 1.3 ns.

Power
-----

===============  ===================  =========================================
level            signal layers        grid
===============  ===================  =========================================
``rdo_channel``  Metal1 to Metal5     Metal1 rails, Metal5 straps across each
                                      SRAM's Metal4 supply stripes, TopMetal1
                                      straps that are also the supply pins
``rdo_top``      Metal1 to TopMetal1  Metal1 rails, TopMetal1 straps in the
                                      band and spine, TopMetal2 straps over the
                                      die joined to the channels' TopMetal1
                                      pins
===============  ===================  =========================================

Because the static IR drops of the two levels add, the limit of 3% per rail is
shared as 2.0% for the channel and 1.0% for the top. TopMetal2 lines wider than
5 um must keep 5 um to a parallel neighbour over a run of more than 50 um
(TM2.bR). We keep all parallel TopMetal2 lines, in straps and rings alike, at
least 5 um apart, which meets the rule whatever their widths. A script of ours
measures it on the final layout.

The top's grid keeps its TopMetal1 straps 1 um clear of each channel, not
10 um as the channel's placement halo would. At 10 um the straps stopped
short of the band's first row, whose VDD rail then had no via except at the
die's edges. The static drop of the top is measured with ideal supplies on its
TopMetal2 pins.

Scan
----

The block has full scan with clock gating throughout. Clock gates are
``sg13g2_slgcp_1`` behind ``rdo_clock_gate``, with the test enable on
``scan_en``, and gated registers shift too. Chains follow clock domains, so no
chain crosses between the lane tree and the core tree and no lock-up latch is
needed.

========================  ======  =============================================
chain                     domain  ports
========================  ======  =============================================
channel c, chain 0        lane    ``scan_in[4c]``, ``scan_out[4c]``
channel c, chains 1 to 3  core    ``scan_in[4c+3:4c+1]``,
                                  ``scan_out[4c+3:4c+1]``
top, chains 0 to 3        core    ``scan_in[19:16]``, ``scan_out[19:16]``
========================  ======  =============================================

The three core chains of a channel, and the four of the top, are balanced in
length. No chain ends on a synchronizer's first stage, because the chain's end
drives the long route to a west-edge pin, and that load would slow the stage's
resolution in func. ``test_mode`` bypasses the reset synchronizers, and the
resets are then controlled from the pins.

Outside test mode the top holds ``scan_out[15:0]`` low, by an AND with
``test_mode`` after each channel's chain ends. A far channel's chain would
otherwise drive its west pin over about 3 mm of wire in every functional
cycle, which missed the 3.2 ns output budget by 0.617 ns. The top's own four
chains run east to west and end on a register beside the west pins, so
``scan_out[19:16]`` stay timed in func.

In shift and capture the tester holds the lane inputs (``lane_data*`` and
``lane_frame*``) steady. The front-end launches them on its own forwarded
clock, which scan test does not control, so a captured lane value would not
be repeatable. The shift constraints therefore bound only the wire from these
pins to the channels.

Verification
------------

The reference model in model/ computes the arithmetic of the interface
specification bit for bit: NCO, mixer, sub-sums, decision, update with dither,
histogram and result words. Its tests run in CI and include a drift test, in
which a centroid with a small alpha must follow a slow drift and settle
without bias. ``model/make_cases.py`` writes the inputs and expected words of
the testbench runs into tests/cases/.

The self-checking top-level testbench is written from the interface
specification by an engineer other than the RTL's author. It checks each
result word against the model's words, per source in order, and the channel is
tested where it stands. Its runs:

=================  ============================================================
run                what it checks
=================  ============================================================
workload           all eight tones busy with mixed windows, contexts and table
                   packets, refused and read-back commands, all clocks at their
                   specified periods, no decision dropped at 125 MS/s, and the
                   activity for power
throughput         16-sample windows on all tones with the lanes at the core
                   clock's period, prints ``FIGURE decisions_per_16_cycles``
                   (at least 8) in steady state
latency            one tone without contention, prints ``FIGURE
                   decision_latency_cycles`` from the timestamps (at most 17,
                   built to 15)
update_order       back-to-back 16-sample windows on one context for both tones
                   of a channel with a large alpha, each decided with the
                   centroids left by the one before, update values and dither
                   against the model
r1_full_scale      4,096-sample windows at full scale, in phase and at several
                   offsets
reset_core         core reset alone at its minimum length in mid-traffic and in
                   each cycle of a crossing, ports quiet during reset, a
                   command in the first cycle after it
reset_lane         each lane reset alone at its minimum length in mid-shot and
                   in each cycle of a crossing, aborted words with their
                   counts, centroids and histograms untouched, the next shot at
                   a frame bit
reset_all          all resets together at their minimum length, then traffic
r2_centroid_load   centroid loads in the cycles around prefetch, decision and
                   update write of a repeated shot on both tones of every
                   channel, bit 49, read-back of the loaded values
r5_bank_collision  ``res_ready`` patterns that give even and odd occupancy,
                   with bursts of eight decisions, order and content, then
                   windows of 16 and 17 samples on the two tones so that
                   every channel's words meet at the merge at every spacing,
                   with no word dropped or repeated
r6_table_write     table writes during long shots while other channels decide,
                   the table flag, a lane clock stopped, a SHOT to a full queue
                   (reason 1)
commands           registers of all tones, refused commands, table packets
                   that wrap, histogram reads with clear and centroid reads
                   while updates run
=================  ============================================================

The reset runs check by properties rather than word for word, and the gate
level runs of the sign-off repeat all runs from random start states. The
goals are ``bench_decisions_per_16_cycles`` (at least 8) and
``bench_decision_latency_cycles`` (at most 17).

Sign-off is the installed ``signoff`` command, run on each level with its
configuration in signoff/. Our own scripts cover what it does not measure.
They run in ``make signoff``, and the floorplan rules also run in CI.

===========================  ==================================================
script                       checks
===========================  ==================================================
flat timing                  setup and hold across both levels from each
                             level's final netlist and parasitics, both modes,
                             slow and fast corners
lane capture report          per lane and corner, the spread of the 13 bits
                             against the lane clock, setup and hold margins,
                             lane clock insertion
clock report                 ``clk_core`` insertion and skew over every core
                             sink of both levels
floorplan rules              utilization of each channel and of the top region,
                             keep-outs, pin sides and order, macro orientation,
                             edge and pin direction, band and spine sizes,
                             chains, routing layers
TopMetal2 spacing            parallel TopMetal2 lines on the final layout
scan shift simulation        a pattern through each of the 20 chains
four-state reset simulation  in Icarus, no control output unknown after reset
===========================  ==================================================

CI also runs the model tests, ``signoff run --only lock,design,bench`` with
mutants, the flow through global placement of the channel, and
``signoff run --early`` on each level. ``make signoff`` rebuilds both levels
from a clean checkout and runs the command and the scripts above.
