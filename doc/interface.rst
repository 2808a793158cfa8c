Tourmalet-RDO interface
=======================

Tourmalet-RDO takes four forwarded-clock ADC lanes, demodulates two readout
tones per lane, integrates each tone over a programmed window, decides singlet
or triplet, and returns one 64-bit result word per window. It is configured
in-band over a 32-bit command stream. This note gives what is seen at the
ports, fully enough to verify the block from. Arithmetic is two's complement
throughout, ``>>>`` is an arithmetic shift right (rounding towards minus
infinity), and ``sat16`` clamps to -32768..32767.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz (7.1428 ns); 25 MHz scan shift clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 1
     -
     - forwarded lane clocks, 125 MHz, asynchronous to ``clk_core`` and to each other
   * - ``lane_rst0_n`` .. ``lane_rst3_n``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``lane_data0`` .. ``lane_data3``
     - in
     - 12
     - ``lane_clkN``
     - ADC sample, signed
   * - ``lane_frame0`` .. ``lane_frame3``
     - in
     - 1
     - ``lane_clkN``
     - frame bit of the sample
   * - ``cmd_valid``
     - in
     - 1
     - ``clk_core``
     - command word valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk_core``
     - command word accepted when both are high
   * - ``cmd_data``
     - in
     - 32
     - ``clk_core``
     - command word
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - result word taken when both are high
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - result word
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan: lane logic runs on ``clk_core``, reset synchronizers are
       bypassed, ``scan_out[15:0]`` are enabled
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``clk_core``
     - scan chain inputs; bits 4c+3..4c feed channel c, bits 19..16 the top
   * - ``scan_out``
     - out
     - 20
     - ``clk_core``
     - scan chain outputs, numbered as ``scan_in``; bits 15..0 are 0 while
       ``test_mode`` is 0

Lane data and frame are sampled on the rising edge of the lane clock. They
are valid at the pins from 3.6 ns before to 1.6 ns after each rising edge.
Command and result ports are timed against the mean ``clk_core`` arrival at
the port registers, with 3.2 ns outside each. The scan ports carry no
function in func, but they are timed. ``scan_in`` and ``scan_out[19:16]``
have the same 3.2 ns, except ``scan_in`` bits 0, 4, 8 and 12, which are
bounded by a 6.0 ns maximum delay. Scan timing in shift is given in the
section Scan.

Both streams follow the usual valid/ready rules: a word moves in a cycle in
which valid and ready are both high, valid never waits for ready, and once
valid is high the word is held until it moves. The block keeps ``cmd_ready``
and ``res_valid`` low while its core domain is in reset. After the core reset,
``cmd_ready`` rises in the cycle in which the timebase reads 1.

Lane samples
------------

A lane carries one 12-bit signed sample per lane clock cycle, with a frame
bit. Each channel writes every sample into a 16-entry dual-clock FIFO and its
core side takes one sample per ``clk_core`` cycle whenever the FIFO is not
empty. A sample that arrives while the FIFO is full is lost. This cannot
happen while the lane clock is no faster than ``clk_core``, because a held
cycle for a table write is only taken while the FIFO is less than half full
(see Ordering rules).

A lane clock may stop and restart outside a reset. The sample captured at an
edge enters the FIFO at the next edge.

Command packets
---------------

A packet is a header word followed by its payload words. Header fields common
to all packets:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:26
     - channel (0 to 3)
   * - 25
     - tone (0 or 1)
   * - 24:0
     - operands, by opcode; bits not listed are ignored

With ``TONES`` = 1 (one tone per channel), commands must name tone 0.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - operands
     - payload
     - result words
   * - 0x1
     - ``REG_WRITE``
     - 7:0 register
     - 1 word, the value
     - none
   * - 0x2
     - ``REG_READ``
     - 7:0 register
     - none
     - 1 read-back word
   * - 0x3
     - ``TABLE_WRITE``
     - 7:0 first entry, 15:8 count minus 1
     - count words, one table entry each, at consecutive entries (modulo 256)
     - none
   * - 0x5
     - ``CENTROID_WRITE``
     - 4:0 context
     - 2 words: singlet ``{S_I, S_Q}``, then triplet ``{T_I, T_Q}``
     - none
   * - 0x6
     - ``CENTROID_READ``
     - 4:0 context
     - none
     - 2 read-back words: singlet, then triplet
   * - 0x7
     - ``HIST_READ``
     - 6:0 first bin, 14:8 count minus 1, 16 clear
     - none
     - count read-back words, consecutive bins (modulo 128)
   * - 0x8
     - ``SHOT``
     - 4:0 context
     - 2 words: ``{early[28:16], window[12:0]}``, then ``repeat[15:0]``
     - a rejected word if the shot is refused
   * - 0x9
     - ``HIST_CLEAR``
     - 6:0 first bin, 14:8 count minus 1
     - none
     - none
   * - others
     -
     -
     - none
     - a rejected word

In a 32-bit word that carries two 16-bit values, the first named is in bits
31:16. A ``SHOT`` is accepted when 16 <= window <= 4096, early <= window - 4
and repeat >= 1, and the tone's shot queue has room. Otherwise it is refused
with a rejected word and nothing is queued. ``HIST_READ`` with the clear bit
set returns each bin and leaves it at zero, as one indivisible step per bin.

Commands are carried out in order, through one request register in the
decoder that serves all four channels. Each request to a channel holds that
register for two cycles, and a read waits until every word of the previous
read is back. With the result buffer empty and no shot running, back-to-back
commands of one kind are taken at these rates:

.. list-table::
   :header-rows: 1

   * - command
     - rate
   * - ``REG_WRITE``, ``CENTROID_WRITE``, ``SHOT``
     - one word per cycle
   * - ``TABLE_WRITE``
     - 257 words (256 entries) in 510 cycles
   * - ``REG_READ``
     - 12 in 57 cycles
   * - ``CENTROID_READ``
     - 8 in 53 cycles
   * - ``HIST_READ``
     - 8 single-bin reads in 48 cycles, about four cycles per bin in a long
       read
   * - ``HIST_CLEAR``
     - about two cycles per bin
   * - unknown opcode
     - 12 in 21 cycles

The waits that a table write or a read adds are given in Ordering rules.

Tone registers
--------------

Each tone of each channel has these registers. They reset to zero with the
core reset and keep their value through a lane reset. A register holds only
the bits listed, and a read returns them with zeros above. A read of an
unlisted register returns zero, and a write to one has no effect. A tone
register other than ``PHASE_INC`` written while a window of its tone is open
gives that window either its old or its new value, one value for the whole
window. A ``PHASE_INC`` write acts as given in Signal processing.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - meaning
   * - 0x00
     - ``PHASE_INC``
     - 31:0
     - NCO phase increment per sample
   * - 0x01
     - ``TAIL_WEIGHT``
     - 9:0
     - weight w of the early sub-sum, unsigned Q2.8
   * - 0x02
     - ``ALPHA``
     - 7:0
     - k-means step alpha, unsigned Q0.8; 0 freezes the centroids
   * - 0x03
     - ``SUM_SHIFT``
     - 4:0
     - normalization shift of the corrected integral
   * - 0x04
     - ``PROJ_SHIFT``
     - 4:0
     - shift of the reported projection

Memories seen through commands
------------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - per tone
     - entry
   * - NCO table
     - 256 entries
     - ``{sin[15:0], cos[15:0]}``, signed, of the first quadrant
   * - centroids
     - 32 contexts
     - ``{S_I, S_Q, T_I, T_Q}``, 16 bits each, signed
   * - histogram
     - 128 bins
     - 32-bit count, wraps modulo 2^32

Memories are not cleared by any reset, and hold unknown data at power-up.
Tables and centroids must be written, and histograms cleared, before use.

Signal processing
-----------------

A shot of ``repeat`` windows runs on one tone of one channel with one
context. Its first window starts at the first sample with the frame bit set
that leaves the FIFO after the tone's previous shot has ended. The later
windows of the shot follow without a gap, whatever their frame bits. Samples
that are in no window are discarded.

For the j-th sample of a shot (j = 0 at its first sample), with 12-bit sample
d:

- the phase starts at 0 with the shot and advances by ``PHASE_INC`` modulo
  2^32 at each sample, so a ``PHASE_INC`` written during a shot changes the
  step from a later sample on;
- quadrant q = phase[31:30] and entry k = phase[29:22];
- with ``{s, c}`` = table[k], (cos, sin) is (c, s), (-s, c), (-c, -s) or
  (s, -c) for q = 0, 1, 2, 3, where negation is modulo 2^16;
- I = (d * cos + 128) >>> 8 and Q = (d * sin + 128) >>> 8, 20-bit.

A window of W samples with early length E sums I and Q over its first E
samples into the early sub-sums, and over the remaining W - E samples into the
late sub-sums, each 32 bits. For each of I and Q:

- y = late + ((w * early) >>> 8), exact, where w is ``TAIL_WEIGHT``;
- x = sat16(y >>> ``SUM_SHIFT``).

With the context's centroids S and T (16-bit I and Q each), n = T - S and
s = S + T (17 bits each) and b = n_I * s_I + n_Q * s_Q. The projection is
P = 2 * (n_I * x_I + n_Q * x_Q) - b, which is twice the projection of x - m
onto n, with m the midpoint. The window decides triplet when P > 0 and
singlet otherwise. The reported projection is Pr = sat16(P >>> ``PROJ_SHIFT``)
and the window's histogram bin is (Pr >>> 9) + 64.

After the decision the assigned centroid C (T for triplet, S for singlet)
moves for each of I and Q:

- C' = C + ((alpha * (x - C) + r) >>> 8), where alpha is ``ALPHA``.

C' always lies between C and x, so it needs no saturation. The dither r is the
tone's 8-bit state, which resets to 0x01 and advances after every update of
that tone (every decision whose update is not skipped) as
r' = ``{r[6:0], r[7] ^ r[5] ^ r[4] ^ r[3]}``. It runs through all 255 non-zero
values with a mean of 128, so the step carries no bias, and a centroid still
follows a drift smaller than 128 / alpha. Only the core reset returns r to
0x01.

Every window decides with the centroids as left by all earlier windows of its
tone and context and by every command write that took effect before its
boundary was taken (see Ordering rules). This holds for back-to-back
16-sample windows.

Result words
------------

Bits 63:60 give the type. Fields not listed are zero.

.. list-table::
   :header-rows: 1

   * - type
     - word
     - fields
   * - 0x1
     - decision
     - 59:58 channel, 57 tone, 56:52 context, 51 triplet, 50 table written
       during the window, 49 update skipped, 47:32 Pr, 31:0 timestamp
   * - 0x2
     - aborted shot
     - 59:58 channel, 57 tone, 56:52 context, 47:32 windows not completed,
       31:0 timestamp of the abort
   * - 0x3
     - rejected command
     - 59:58 channel, 57 tone, 56:52 header bits 4:0, 51:48 reason (1 queue
       full, 2 bad shot parameters, 3 unknown opcode), 31:0 header word
   * - 0x4
     - read-back
     - 59:58 channel, 57 tone, 56:53 opcode, 47:40 register, context or bin
       of this word, 39:32 index of the word in the response, 31:0 data
   * - 0x5
     - dropped words
     - 59:58 channel, 31:0 words of that channel dropped since its last such
       word, saturating

The timestamp of a decision is the timebase in the cycle in which the last
sample of its window left the FIFO. The timebase counts ``clk_core`` cycles
from 0, which it reads in the first cycle after the core reset is released
(the second rising edge of ``clk_core`` with ``rst_core_n`` high).

A centroid read-back word carries ``{S_I, S_Q}`` at index 0 and
``{T_I, T_Q}`` at index 1. Both are read in one step.

Latency and throughput
----------------------

Decision latency counts from the cycle in which the last sample of a window
leaves the FIFO (cycle 0) to the cycle in which its decision word is valid at
``res_data``. Without contention it is 16 cycles, within the limit of 17. The
bench's latency run measures 16 (the bench of the sign-off runs of
channel-route-9 and top-route-6).
Contention adds cycles when the two tones of a channel end windows in the same
cycle (tone 0 goes first), when words of several sources meet in the merge,
and when ``res_ready`` is low.

Each channel takes one sample per core cycle. With 16-sample windows on all
eight tones the block returns eight decisions every 16 core cycles. The
throughput run measures 8 in the same sign-off runs.

Result buffer
-------------

Result words pass through a buffer of 512 words. Words from one source (each
channel, and the command decoder) keep their order; the order between sources
is free. A channel's words of one tone come in timestamp order. Its aborted
words come reset by reset, each after the decisions of every window whose
last sample left the FIFO before that reset, and tone 0's words of one reset
before tone 1's. Words are dropped only while all 512 entries are full. Decision and
aborted words of a channel are then dropped and counted, and a dropped-words
word for that channel is sent once there is room. It comes ahead of the
channel's next word that is not dropped.

Read-back, rejected and dropped-words words are never dropped. The decoder
takes a command whatever room the buffer has. Its read-back and rejected
words wait in the decoder's four-word queue and then at the merge until the
buffer has room, and a command that returns words waits in the decoder while
that queue is full.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 32 ns in functional mode (four lane clock periods), 160 ns in shift
     - resets the top and the core side of every channel; holds every lane's
       FIFO write side in reset; shots queued, armed or active are lost
       without result words; the timebase restarts at 0
   * - ``lane_rstN_n``
     - 32 ns (four periods of the slower of its lane clock and ``clk_core``),
       160 ns in shift
     - resets lane N's FIFO; ends channel N's active and armed
       shots of both tones, each with one aborted word

Each reset asserts at once and is released on the second rising edge of each
clock that it reaches. The first sample after a lane or core reset is the one
captured on the lane clock edge that releases it. The FIFO restarts empty on both sides after either
reset. The state that each reset leaves is given in the table below. A
lane reset of a channel that is already under the core reset adds nothing, so
all resets together leave the same state as the core reset.

.. list-table::
   :header-rows: 1

   * - state
     - after ``rst_core_n``
     - after ``lane_rstN_n`` alone
   * - tone registers (``PHASE_INC`` to ``PROJ_SHIFT``)
     - zero
     - kept
   * - k-means dither r of each tone
     - 0x01
     - kept
   * - NCO phase of each tone of the channel
     - zero
     - zero
   * - lane FIFO
     - empty
     - empty
   * - active and armed shots of the channel
     - lost, no result word
     - ended, one aborted word each
   * - shot queues in the top
     - empty
     - kept, start at a frame bit
   * - buffered table writes
     - lost
     - kept
   * - result words not yet at ``res_data``, dropped-word counts
     - lost, counts zero
     - kept
   * - timebase
     - 0 in the first cycle after release
     - runs on
   * - NCO tables, centroids, histograms
     - kept, unknown at power-up
     - kept

No reset clears a memory. The tables and centroids of a tone must be written,
and the histogram bins that will be read must be cleared, before a window or a
read uses them. The testbench obeys this rule and its model fails any window
that decides on centroids it has not written. While it is obeyed, no result
word depends on the power-up state.

Every register with a reset is cleared while its reset is low and
``clk_core`` (or the lane clock) runs, whatever its clock gate's enable.
Outputs are defined from the first clock edge inside the reset. The channel
holds ``cfg_ready``, ``shot_ready``, ``cfg_rvalid`` and ``res_valid`` low
while its core domain is in reset, up to the second rising edge after the pin
is released. A reset that falls while a read word is at the port clears it at
once, so the word is lost. A simulation
from a random start must make each reset pin fall after time zero and before
that edge, because the assertions in the RTL are qualified by the
synchronized reset, which keeps its power-up value until the pin falls or the
clock ticks.

A lane reset is seen by the channel's core side when its status arrives
through the core-side synchronizer. From then on the FIFO is not read until
the lane is out of reset. A window whose last sample left the FIFO before that
point is decided as usual. Any other window of an active shot counts as not
completed, as do all windows of an armed shot, and no centroid or histogram
update follows from them. Shots still queued in the top wait, and each
starts at the first sample with the frame bit set that leaves the FIFO after
the release. This holds for two lane resets in a row. A third that arrives
while the aborted words of both earlier ones still wait makes the queued
shots wait for those words, as stated in the specification, section Resets.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - table write and table reads of a running window
     - The channel buffers table writes and applies each in a cycle in which
       the tone's table is not read. The tone's table is read for every
       sample that leaves the FIFO while the tone has an armed or active
       shot, also while it waits for its frame bit. With its four-entry
       buffer full, the channel holds the FIFO for one cycle to apply one,
       unless the FIFO is half full; the write then waits for a free table
       cycle, so no sample is lost. With the lane clock at 125 MHz one table
       cycle in nine is free. A lane clock as fast as ``clk_core`` leaves no
       free table cycle once the FIFO holds eight samples, and the tone's
       table writes then wait until its shots end. Every window of that tone
       that is open while a write is buffered or applied has bit 50 set in
       its decision word.
   * - a table write or a read that waits, and later commands
     - Every later command to any channel waits too, ``SHOT`` included (see
       Command packets). A ``SHOT`` whose words ``cmd_ready`` has taken is
       queued only after that wait, so it can miss a frame bit that comes
       meanwhile. A 128-bin ``HIST_READ`` or ``HIST_CLEAR`` holds every later
       command for its whole length. With the lane clock at 125 MHz, a table
       write to a tone with an armed or active shot holds later commands for
       at most about nine cycles per entry. Lane clocks near ``clk_core``'s
       period stretch these waits (free table cycles come 150 to 360 cycles
       apart with the lane at 7.16 to 7.20 ns), and at ``clk_core``'s own
       period they last until the tone's shots end.
   * - centroid write and a window of the same tone and context
     - The write replaces the window's copy of the centroids and starts a new
       boundary. It waits while an update of that context is between
       decision and memory write, so the write lands after that update, and
       otherwise only for single cycles in which the memory is busy. A window
       decides with the boundary that was complete when its sums became final.
       If that boundary was taken from a copy that the write has since
       replaced, the decision stands and is counted in the histogram, but the
       update is skipped and bit 49 is set. For a write that reaches the
       decision unit in the five cycles after the window's last sample
       leaves the lane FIFO, both outcomes are legal, and bit 49 says which
       one happened. An earlier write is always in the window's boundary,
       and bit 49 is set only by a write to the window's own tone and
       context.
   * - centroid read and an update of the same context
     - The read returns the centroids either before or after the update; both
       words of one read come from the same state.
   * - histogram read or clear and an increment of the same bin
     - Requests take effect one at a time in arrival order; an increment and
       a command that arrive in the same cycle take effect increment first.
       A read returns every increment that took effect before it.
   * - two tones ending windows in the same cycle
     - Tone 0 is decided first.
   * - result words of several sources in one cycle
     - The order is free; each source keeps its own order.
   * - result buffer full
     - See Result buffer.
   * - ``SHOT`` to a full queue
     - Refused with a rejected word (reason 1); the command stream goes on.
   * - a shot queued while another of the same tone is active
     - It starts at the first frame bit after the active shot ends.
   * - lane reset during a window or a transfer between clocks
     - See Resets.

Each tone has a queue of four shots in the top, besides one armed and one
active shot in the channel. A shot becomes active as soon as the tone has no
active shot, and then waits for its first frame bit, so six shots of a tone
are held while its lane is idle and a seventh is refused. A ``SHOT`` with bad
parameters is refused with reason 2 even when the queue is also full.

Scan
----

The block has 20 scan chains, one per ``scan_in`` bit, each ending on the
``scan_out`` bit of the same index. Bits 4c to 4c+3 run through channel c,
bit 4c through its lane registers and the other three through its core
registers. Bits 19..16 run through the top. The chain lengths are given in
the specification, section Scan.

.. list-table::
   :header-rows: 1

   * - signal
     - in scan
   * - ``test_mode``
     - held at 1 for the whole test
   * - ``scan_en``
     - 1 to shift, 0 for a capture cycle
   * - ``clk_core``
     - the only clock, 40 ns (25 MHz), which also clocks every lane domain
   * - ``lane_clk0`` .. ``lane_clk3``
     - not used
   * - ``lane_data*``, ``lane_frame*``
     - held steady through shift and capture
   * - ``rst_core_n``, ``lane_rstN_n``
     - drive the registers directly, each at least 160 ns long
   * - ``scan_in``, ``scan_out``, ``cmd_*``, ``res_*``, ``scan_en``
     - 10 ns outside the block, against the mean ``clk_core`` arrival;
       ``scan_in`` and ``scan_out`` bits 0, 4, 8 and 12 within a 6.0 ns
       maximum delay to and from the channels

While ``test_mode`` is 0, ``scan_out[19:16]`` follow the last register of
each top chain.

Channel partition ports
-----------------------

The channel partition ``rdo_channel`` is hardened once and placed four times.
All its ports except the lane inputs are on ``clk_core`` and are registered
inside the partition, and the top registers them on its side too. In func the
channel's constraints give each of these ports 4.0 ns outside, against the
mean ``clk_core`` arrival, and the lane inputs 1.3 ns min and 4.7 ns max
against the ``lane_clk`` pin. In shift every data port has 20 ns outside.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core clock and raw core reset
   * - ``lane_clk``, ``lane_rst_n``, ``lane_data``, ``lane_frame``
     - in
     - 1, 1, 12, 1
     - the lane, straight from the pins
   * - ``channel_id``
     - in
     - 2
     - tied at the top
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1
     - configuration request handshake
   * - ``cfg_write``, ``cfg_space``, ``cfg_tone``, ``cfg_addr``, ``cfg_clear``
     - in
     - 1, 2, 1, 8, 1
     - write or read; space (0 register, 1 table, 2 centroid, 3 histogram);
       tone; register, entry, context or bin; clear after a histogram read
   * - ``cfg_wdata``
     - in
     - 64
     - write data; a histogram write sets the bin to zero
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read data, in request order, with no back-pressure; a centroid read
       returns two words in consecutive cycles; ``cfg_rdata`` changes only
       with a read word, and holds through a core reset
   * - ``shot_valid``, ``shot_ready``
     - in, out
     - 1, 2
     - shot handshake; ``shot_ready[t]`` says tone t can arm a shot
   * - ``shot_tone``, ``shot_context``, ``shot_window``, ``shot_early``,
       ``shot_repeat``
     - in
     - 1, 5, 13, 13, 16
     - shot descriptor
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 64
     - decision and aborted words; bits 63, 62 and 48 are tied to 0
   * - ``timebase_load``, ``timebase_value``
     - in
     - 1, 32
     - aligns the channel's copy of the timebase
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; bit 0 is the lane chain
