Tourmalet-RDO integration notes
===============================

Tourmalet-RDO is delivered as one hard block, ``rdo_top``, which contains four
placed copies of the hardened channel ``rdo_channel``. These notes cover
release 2.0 (channel-route-13 and top-route-11, commit ``00b3c20``), whose
die is 3,917.76 x 1,780.38 um. It replaces the notes of release 1.1, whose die was
4,169.28 x 1,871.10 um, so every pin and strap position and every clock
figure below is new. Every wide interface enters on the north edge, and clock, reset
and test enter on the west edge. The block is powered from TopMetal2 straps
that cross its full width.

The views are built by ``make handoff`` into build/handoff/, with a manifest
that gives each file's sha256, the commit and the sign-off run it belongs to.
``make lane-report`` writes runs/rdo_lane_capture.rpt. Both read the final
databases and sign-off's parasitics under ``HANDOFF_BUILD`` (build/ by
default). Every figure below names the run it was read from. Rows marked
*release* come from channel-route-13 and top-route-11, the release run of
revision 2.0.

Both levels are signed off. What remains weak is listed at the end.

Views
-----

===================  ====================================  ==================================
view                 ``rdo_top``                           ``rdo_channel``
===================  ====================================  ==================================
GDS                  rdo_top.gds, channel cells included   rdo_channel.gds
LEF                  rdo_top.lef, written from the final   rdo_channel.lef, the abstract that
                     database                              the top was signed off with
Liberty              rdo_top_{slow,typ,fast}.lib, one      rdo_channel_{slow,typ,fast}.lib,
                     session per corner, func mode         the views the top was signed off with
netlist              rdo_top.v                             rdo_channel.v
SPEF                 rdo_top_{slow,typ,fast}.spef          rdo_channel_{slow,typ,fast}.spef
SDC                  rdo_top.func.sdc, rdo_top.shift.sdc   rdo_channel.func.sdc, .shift.sdc
===================  ====================================  ==================================

The netlists leave out fill and decap cells. The SPEF files are sign-off's
extraction. The SDC files are the committed constraints as read on the final
database and written back by OpenSTA, so the port budgets name their
reference register pin and no extra script is needed to read them. The top's
Liberty links against the channel's, so a chip-level timing run reads both.
Each view was read back once by its consumer in the hand-off run (OpenROAD
for the LEF files, OpenSTA for Liberty, netlist, SPEF and SDC, KLayout for
GDS). The top's SPEF leaves 142 drivers without parasitics, as in the flat
timing run. They are the outputs of the top's clock tree dummy loads
(``clkload*``), which have no net.

Pins
----

North-edge pins are on Metal4 at a 0.96 um pitch, in the front-end's and
sequencer's order from west to east. Within a group the bits ascend from west
to east. West-edge pins are on Metal3 at a 1.26 um pitch, listed from north to
south. Positions are pin centres in the final database of top-route-11
(*release*), read by scripts/integration_figures.tcl.

=====  ================================================================  ===================
edge   group, in edge order                                              position (um)
=====  ================================================================  ===================
north  ``lane_clk0``, ``lane_data0[0:11]``, ``lane_frame0``              x 1,884.00-1,896.48
north  ``lane_clk2``, ``lane_data2[0:11]``, ``lane_frame2``              x 1,897.44-1,909.92
north  ``cmd_valid``, ``cmd_ready``, ``cmd_data[0:31]``                  x 1,910.88-1,942.56
north  ``res_valid``, ``res_ready``, ``res_data[0:63]``                  x 1,943.52-2,005.92
north  ``lane_clk1``, ``lane_data1[0:11]``, ``lane_frame1``              x 2,006.88-2,019.36
north  ``lane_clk3``, ``lane_data3[0:11]``, ``lane_frame3``              x 2,020.32-2,032.80
west   ``clk_core``, ``rst_core_n``, ``lane_rst0_n`` to ``lane_rst3_n``  y 853.44-847.14
west   ``test_mode``, ``scan_en``                                        y 845.88-844.62
west   ``scan_in[0:19]``                                                 y 843.36-819.42
west   ``scan_out[0:19]``                                                y 818.16-794.22
=====  ================================================================  ===================

Each lane's clock sits at the west end of its own 13 bits. Port directions
and timing references are given in the interface specification, section
Top-level ports.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on TopMetal2. The
straps run east to west across the full die width, so the chip can join them
at either edge or from a ring.

======  =======  =====  =====  ==========================================
net     straps   width  pitch  centres
======  =======  =====  =====  ==========================================
VSS     45       4 um   40 um  y = 10 um + 40 um k, up to 1,770 um
VDD     44       4 um   40 um  y = 30 um + 40 um k, up to 1,750 um
======  =======  =====  =====  ==========================================

The straps are from the final database of top-route-11 (*release*). They are
narrower than 5 um, so TM2.bR does not bind inside the block. A chip strap
wider than 5 um that runs beside one of them for more than 50 um must keep
5 um to it.

Static IR drop of the two levels adds, and the limit is 3% per rail. The chip
gets what the block leaves:

======  ================  ================  ===========  ==========================
rail    channel (limit    top (limit        block        left to the chip
        2.0%)             1.0%)
======  ================  ================  ===========  ==========================
VDD     0.056% (0.7 mV)   0.169% (2.0 mV)   0.225%       2.775% (33.3 mV at 1.2 V)
VSS     0.057% (0.7 mV)   0.128% (1.5 mV)   0.184%       2.816% (33.8 mV at 1.2 V)
======  ================  ================  ===========  ==========================

The drops are from sign-off ``ir`` of channel-route-13 and top-route-11 in
build/signoff/rdo_channel and build/signoff/rdo_top (*release*), static with
ideal supplies on each level's supply pins. Both levels are within their own
limits, 2.0% for the channel and 1.0% for the top.

Sign-off ``power`` measured the workload run at the typical corner with every
clock at its specified period: 21.42 mW for one channel in channel-route-13
and 103.6 mW for the whole block in top-route-11, which counts each
``rdo_channel`` with the 21.42 mW of its own run (*release*). The top's own
cells and banks take about 17.9 mW of it. The total is an estimate, since the
channels' share comes from the channel's run and not from the top's workload.

Clocks and port timing
----------------------

``clk_core`` runs at 7.1428 ns in func and 40 ns in shift. The command and
result ports are budgeted 3.2 ns outside the block, in and out, against the
mean ``clk_core`` arrival at the block's port registers. The chip balances its
sequencer's flops to that arrival.

======  =====================  ===================  ==================
corner  mean arrival at port   earliest core sink   latest core sink
        registers (ns)         (ns)                 (ns)
======  =====================  ===================  ==================
slow    3.849                  3.618                4.262
typ     2.428                  2.296                2.699
fast    1.645                  1.566                1.861
======  =====================  ===================  ==================

All arrivals count from the ``clk_core`` pin. The mean is sign-off's
``clock_arrival_clk_core_func`` figure of build/signoff/rdo_top for
top-route-11 (*release*), and the earliest and latest sinks over both levels
are from the own check clock-report on the flat design, in func. The
earliest sink is a register of the top (``cfg_wdata[1]``) at every corner.
The latest is ``u_command_decoder.queue_entry[13]`` at slow and a register
of ``u_channel3`` (``cfg_rdata[1]``) at typ and fast. In shift the lane FIFOs
join ``clk_core`` and the latest sink comes to 4.319 ns at slow, 0.701 ns
after the earliest. The latest sink of a lane clock, counting every sink, is
a lane FIFO register, at most 2.549 ns at slow (lane 1).
Scan ports are budgeted 10 ns of the 40 ns shift period.

Each lane clock is the lane's own timing reference. Its insertion from the pin
to the lane's capture flops, with the lane's capture margins, is taken flat
across both levels by runs/rdo_lane_capture.rpt, from channel-route-13 and
top-route-11:

======  ======  ======  ======  ======  ===========  ===========  ==========
corner  lane 0  lane 1  lane 2  lane 3  worst setup  worst hold   worst
        (ns)    (ns)    (ns)    (ns)    (ns)         (ns)         spread (ns)
======  ======  ======  ======  ======  ===========  ===========  ==========
slow    2.337   2.481   2.454   2.323   3.067 (2)    0.781 (1)    0.388 (1)
typ     1.440   1.526   1.511   1.432   3.196 (2)    1.081 (1)    0.229 (1)
fast    0.949   0.999   0.990   0.945   3.255 (2)    1.237 (1)    0.142 (1)
======  ======  ======  ======  ======  ===========  ===========  ==========

The lane with the worst figure is in parentheses. The limits are 4.6 ns of
insertion and 0.6 ns of spread.

Lane input window
~~~~~~~~~~~~~~~~~

The front-end launches lane data on the falling edge of its forwarded clock.
With the 8.0 ns period the data is valid at our pins from 3.6 ns before to
1.6 ns after each rising edge, so it is constrained with an input delay of
4.4 ns max (8.0 - 3.6) and 1.6 ns min against the lane clock pin. The
capture flops sit at each channel's lane pins. All four lanes run down the
north spine beside their clocks, as bundles with matched ``sg13g2_buf_4``
repeaters on the clock and on every bit. Lane 2 enters west of the command
group and lane 1 east of the result group, so both cross under the spine in
the band to reach the southern channels on the far side (``u_channel2`` in
the south-east, ``u_channel1`` in the south-west), with their clocks in the
same bundle. The window then holds with the margins above. The chip may let
a lane's data arrive up to 0.78 ns earlier or 3.07 ns later against its
clock at our pins than the stated window, taken over every lane and corner.
It should keep its own margin out of these figures.

Resets
------

Resets are active low and asynchronous at the pins. Each asserts at once and
is released on the second rising edge of every clock that it reaches.

==================  ======================  =======  ========  ================
reset               clears                  length   clk_core  lane clock
==================  ======================  =======  ========  ================
``rst_core_n``      the top, every          32 ns    5 cycles  4 cycles of
                    channel's core side,    (func),  (func),   each
                    every lane's FIFO       160 ns   4 cycles
                    write side;             (shift)  (shift)
                    queued and running
                    shots are lost
``lane_rstN_n``     lane N's FIFO;          32 ns    5 cycles  4 cycles of
                    channel N's                                ``lane_clkN``
                    active and armed shots
                    end with aborted words
==================  ======================  =======  ========  ================

Every clock must run during a reset for its minimum length. The lengths are
derived in the specification, section Resets. The block needs no order
between the resets, because each side of a lane FIFO is held until the other
has been reset. The chip starts all five clocks, holds all resets low for at
least 32 ns, and releases the four lane resets no later than ``rst_core_n``.
``cmd_ready`` and ``res_valid`` stay low until the core domain is out of
reset, and shots queued before a lane leaves reset start at its first frame
bit. In shift, ``test_mode`` bypasses the reset synchronizers and the tester
drives the resets directly, at least 160 ns long.

Test
----

Scan is full, with clock gating throughout. ``test_mode`` is held at 1 for
the whole test and at 0 in use. ``scan_en`` selects shift. In shift,
``clk_core`` is the only clock, at 25 MHz (40 ns), and each channel's clock
mux (``rdo_clock_mux``) feeds ``clk_core`` to its lane domain in place of its
lane clock, so the lane clock pins are not used. The clock gates take their
test enable from ``scan_en``.

===========================  ======  ================================  ==========
chains                       domain  ports                             flops each
===========================  ======  ================================  ==========
4c, channel c = 0 to 3       lane    ``scan_in[4c]``                   242
4c+1 and 4c+2                core    ``scan_in[4c+1]``, ``[4c+2]``     1,367
4c+3                         core    ``scan_in[4c+3]``                 1,366
16, 17, 18 (top)             core    ``scan_in[16:18]``                944
19 (top)                     core    ``scan_in[19]``                   943
===========================  ======  ================================  ==========

Each chain ends on the ``scan_out`` bit of the same index. The lengths are
from the scan chain reports of channel-route-13 and top-route-11 and from
the own check scan-shift-rdo_top on their final databases, which shifted a
pattern through every chain (build/own/scan_shift/rdo_top). The longest
chain needs 1,367 shift cycles, 54.7 us at 25 MHz.

SRAMs
-----

The block holds 18 single-port SRAMs: 16 in the channels and the two result
banks in the top. Each wrapper ties the macro's BIST port off (``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` at 0), holds the bit mask
``A_BM`` at all ones and ``A_DLY`` at 1. The chip must therefore not expect:

- memory BIST or any direct access to a macro from the block's pins;
- the SRAMs on a scan chain, so a test flow treats them as black boxes;
- any reset of their contents, which start unknown at power-up and are kept
  through every reset;
- redundancy or repair.

Tables, centroids and histograms are loaded and read through the command
stream, as the interface specification describes.

Sign-off status
---------------

Both levels pass sign-off: the channel in channel-route-13 (also with the
release bars) and the top in top-route-11, with nothing in signoff/pending.
Flat timing across both levels passes on the kit's Liberty, which is 1 to 4%
slower a stage than the flow platform's copy that sign-off reads: func setup
+0.012 ns at slow, on one clock-gate enable of the command decoder, and hold
+0.026 ns at fast. Both margins are small. A chip that adds its own clock
uncertainty to the block's should check the block's flat paths with it.
The hand-off views were written from channel-route-13 and top-route-11 and
each was read back by its consumer (22 files in the manifest).

Release 2.0 has five RTL faults, which the next release mends:

- a shot queued in the top while a lane is in reset starts one frame late
  when the front-end frames the first samples after the release;
- a ``TAIL_WEIGHT`` write in the two cycles at the end of a window's early
  part can weight that window's I and Q apart;
- a core reset that falls within about 0.4 ns of a clock edge can leave the
  addressed word of a centroid, histogram or NCO table SRAM undefined, since
  the SRAM enables are cleared asynchronously;
- the one-tone build's decision unit asserts on every update write;
- the one-tone build's shot scheduler reads the state of a tone 1 that does
  not exist, so a four-state simulation gives unknown results after the
  first shot, and synthesis is free to offer shots to that tone.

Until then a chip should frame the first samples after a lane reset only
once the queued shots have had 40 cycles to arm, write tone registers only
between windows, assert ``rst_core_n`` away from ``clk_core``'s rising edge
or write the tables and centroids again after a core reset, and build with
two tones.
