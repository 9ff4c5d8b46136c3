================================
Meltwater-IBP integration notes
================================

Meltwater-IBP is delivered as one flat hard macro, ``meltwater``, for the
single instance in the 4K-to-8K converter. The frame reader abuts its west
edge, and the writer sits across a channel from its east edge. Clock, reset
and scan enter at the south edge. These notes give what the chip team needs to
place, connect and run it. The ports and registers are specified in the
Meltwater-IBP interface.

1 Clock and reset
=================

The block has one clock, ``clk``, shared with its neighbours, and no generated
clock. It runs at 941 ps in the functional mode and at 5 ns in the scan shift
mode. The pin is at the middle of the south edge, and the block builds its own
tree from it, with 631 clock buffers and 322 clock gates (318 in release 1.1;
the four of release 1.2 hang on nets of that tree). The registers hang
behind a ``BUFx4`` and two ``BUFx2`` at the root of their tree, and the eight
SRAM clock pins are fed from the pin by a branch of their own, so that they
are clocked ahead of the registers (Meltwater-IBP specification, section
9.1).

The chip balances its own tree to the block's insertion delay, measured from
the ``clk`` pin to the register clock pins on the final layout with its own
extraction (``make eco-clock-figures`` and ``make clock-figures``, steps of
run signoff-22). The figures are listed below in ps for release 1.2, the ECO
layout, beside release 1.1, both as laid out again in release 1.7.

=============================================  ==========  ==========  ==========  ==========
Figure                                         SS, 1.2     FF, 1.2     SS, 1.1     FF, 1.1
=============================================  ==========  ==========  ==========  ==========
Insertion delay, minimum                       249.3       143.6       249.2       143.5
Insertion delay, mean                          264.5       152.1       264.2       151.9
Insertion delay, maximum                       276.5       160.0       274.0       159.9
Register spread (maximum less minimum)         27.2        16.4        24.9        16.4
Worst setup skew of a timed pair               152.0       81.5        152.0       81.5
Worst hold skew of a timed pair                -153.4      -80.5       -153.4      -80.5
SRAM clock pins against the register mean      -113.2 to   -57.8 to    -113.1 to   -57.7 to
                                               -102.4      -46.4       -102.2      -46.3
=============================================  ==========  ==========  ==========  ==========

The skews are the timer's, over every pair of registers, clock gates and
SRAMs that a path joins, with the pessimism removal taken and the
uncertainty left out. The worst pairs are an SRAM and a register next to
it, whose lead is intended: a write-data register to the SRAM for setup and
the SRAM to its capture register for hold. The 71 flip-flops of release 1.2
lie between 264.2 and 268.1 ps at SS and between 152.1 and 154.9 ps at FF,
inside the spread of the registers of release 1.1. Against release 1.0 the
insertion delay rose by 79 ps at SS with the clock gates and the root
buffers of releases 1.1 and 1.7, and the port budgets of section 2 count from the
register nearest the mean at SS.

``rst_n`` is active low and synchronous to ``clk``. The top must drive it from
a register on ``clk``. Edge a is the first rising edge at which ``rst_n`` is
sampled low and edge b the first after it at which it is sampled high. A
reset of one edge (b - a = 1) is the minimum, as the Meltwater-IBP
specification, section 7.2, gives. ``s_axis_tready`` is low from cycle a and
high again from cycle b + 2, so the first beat after a reset is taken in
cycle b + 2 at the earliest, at the edge b + 3 that ends it. The last beat accepted before the reset is the
one at edge a. On the output side the last beat before the reset leaves in
cycle a - 1, and ``m_axis_tvalid`` is low from cycle a to cycle b + 1 and
on until beats accepted after the reset arrive (section 8). Resetting the block resets all of it, because it has one reset
domain, and the reader holds its beat until ``s_axis_tready`` rises.

2 Port timing
=============

The block is timed with the external delays listed below, a setup uncertainty
of 30 ps and a hold uncertainty of 8 ps. Each port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. The delays count from the clock
arrival at the register nearest the mean insertion delay, so the chip clocks
the neighbouring registers at that mean (264.0 ps at SS in release 1.1 as
laid out in release 1.7, 266.9 ps before, 184.7 ps in release 1.0).

==========================  ===============  ==================  ===========
Ports                       Mode             External delay      Inside
==========================  ===============  ==================  ===========
inputs                      functional       330 ps              581 ps
outputs                     functional       420 ps              491 ps
inputs and outputs          scan shift       2.0 ns              2.97 ns
==========================  ===============  ==================  ===========

Every stream port is registered next to its pin, so the reader and the writer
each see one register stage at the boundary. The 420 ps output delay covers
the channel to the writer and the writer's own input path.

3 Placement
===========

The block is 225.99 x 150.66 um. The pins stand on the edges listed in the
Meltwater-IBP interface, section 1. The block uses the signal layers M1 to
M7 over its whole area, and its power grid takes M8 and M9, so the top routes
no signals over it.

The top level places its process and voltage monitor in a 16 x 16 um keep-out
at 40% of the block width from the west edge and at mid-height. In block
coordinates (um, origin at the lower left corner of the outline) the
keep-out and its 2 um halo are the boxes listed below, read from the final
DEF of run signoff-12.

=======================  ======================================  ===========================
Box                      Lower left to upper right (um)          Holds
=======================  ======================================  ===========================
Keep-out                 (82.396, 67.330) to (98.396, 83.330)    the monitor
Keep-out with halo       (80.396, 65.330) to (100.396, 85.330)   no cells, no block routing
                                                                 on M1 to M4
=======================  ======================================  ===========================

Block signals may cross the keep-out on M5 to M7. The outline was frozen at
RTL freeze, so the boxes do not move.

4 Power
=======

The supply pins ``VDD`` and ``VSS`` are vertical M9 straps over the full
height of the block, from y = 2.151 to 148.509 um, as the abstract of run
signoff-12 gives them. Each strap is 1.6 um wide, and the straps of one net
repeat every 10.8 um. The 21 ``VSS`` straps begin
at x = 2.36 um and the 20 ``VDD`` straps at x = 7.76 um (left edges), so
each ``VDD`` strap lies 3.8 um to the right of a ``VSS`` strap. The chip's
upper grid lands on them at that pitch.

The block's static IR drop, measured by the sign-off run on the final
layout with ideal supplies at these pins, is 0.65% (4.55 mV) on ``VDD``
and 0.64% (4.48 mV) on ``VSS`` for release 1.2 as laid out in release 1.7,
at 55.16 mW and with each SRAM counted at 1.5 mW (run signoff-22; release
1.0: 1.43% and 1.25% at 63.4 mW). The drop of the chip's grid down to the
pins adds to the block's, so the chip's grid may drop at most the rest of
the specification's 3%, which is 2.35% (16.5 mV) on ``VDD`` and 2.36%
(16.5 mV) on ``VSS`` at the block's pins. The SRAM has no power model beyond its
typical Liberty, so both the power and the drop are estimates.

5 Hand-off views
================

The views that the block hands to the chip are listed below. They are
written from the routed block by ``make views``, each timing view in a
session with its corner alone, and the datasheet Meltwater hand-off views
gives their conditions, figures, checks and the run that made them. The LEF,
both Liberty files, the SDC, the pin order and the latency are kept with the
design and are compared with each new build by the sign-off run. The GDS,
netlist and SPEF are rebuilt only.

=================  ==========================================================
View               Content
=================  ==========================================================
GDS                merged layout of the block, the SRAMs left empty
LEF                outline, pins and obstructions over every layer in use
Liberty, SS        timing model at SS, 0.63 V, 100 C
Liberty, FF        timing model at FF, 0.77 V, 0 C, for hold
Netlist            routed Verilog netlist without fill and tap cells
SPEF               parasitics of the routed block
SDC                functional mode constraints after the clock tree
Pin order          pins by edge and position
Latency            4,903 beats, 4,905 cycles with a position beat every cycle
=================  ==========================================================

The committed Liberty files and SDC are those of release 1.2. Those of
release 1.1 are kept in ``views/release_1_1/``, and the LEF, pin order and
latency are common to both releases. The timing models hold no derate, so
the chip derates the block as one cell. Sign-off reads hold at FF with
9.6 ps to spare in release 1.2 and 10.7 ps in release 1.1 (run
signoff-22), which
covers the 4 to 6 ps by which flat timing at a top can read a block's hold
worse than the block alone.
No view is written for the scan shift mode, whose port
budgets are given in section 2.

6 Configuration
===============

After a reset every register holds its reset value, which gives four stripes
of 2160 rows, the default taps, a noise shift of 2 and a gain of 0.5 in every
pass. Configuration beats have ``s_axis_tuser`` = 10 and may be sent at any
time, also inside a row. A write before a start-of-frame beat applies to the
frame that it starts.

The packet below writes every register from address 0x000 in one run, since
the pointer moves on after each write, then the gain tables, and reads the
flags back.

==================  ==============================================================
``s_axis_tdata``    Command
==================  ==============================================================
0x0000              set pointer to 0x000
0x41F0              write h0 = -16
0x4090              write h1 = 144
0x4090              write h2 = 144
0x41F0              write h3 = -16
0x41F0              write v0 = -16
0x4090              write v1 = 144
0x4090              write v2 = 144
0x41F0              write v3 = -16
0x4002              write noise shift = 2
0x4870              write stripe height = 2160
0x4004              write stripes per frame = 4
0x000D              set pointer to 0x00D (release 1.2)
0x4040              write lower bound lo = 64
0x43AC              write upper bound hi = 940
0x0100              set pointer to 0x100
0x4000 + gain       96 writes, the gain tables of passes 1 to 3 (0x4080 for 0.5)
0x000B              set pointer to 0x00B
0x8000              read, answered by a status beat with the flags in bits 37:32
==================  ==============================================================

The frame then starts with a start-of-frame beat (``s_axis_tuser`` = 01) at
column 0. A write to the stripe height below ``PASSES`` + 3, or of 0 stripes,
is refused and sets config_refused.

From release 1.2 the output bounds at 0x00D and 0x00E clamp every quad of a
frame to lo..hi. The writer of a narrow-range 10-bit interface sets them to
64 and 940, as above, or to 4 and 1019 to keep the timing reference codes
free. The reset values, 0 and 1023, give the output of release 1.1. A write
to 0x00D or 0x00E takes effect at the first quad of the next frame at the
output, about 4,903 beats after that frame's start-of-frame beat, and status
beats are never clamped. Release 1.1 refused both addresses; from 1.2 the
first refused address above the map is 0x00F.

7 End of a stream
=================

At the end of a stream the reader sends a flush, ``PASSES`` + 3 whole rows of
flush beats (``s_axis_tuser`` = 11, 5,856 beats for three passes) with
``s_axis_tlast`` on the last beat of each row. The last quad of the stream
leaves before the flush ends, because the latency is shorter than the flush.
A start of frame is legal after any whole number of flush rows, but a shorter
flush leaves the last quads inside until later beats push them out.

8 After a reset
===============

After ``rst_n`` is released the reader waits for ``s_axis_tready`` to rise,
sends the configuration again and starts with a start-of-frame beat. A pixel
row sent first would set start_missing and start a frame with the snapshot
left by the reset, whatever had been configured. With a the first edge that
samples ``rst_n`` low and b the first after it that samples it high, the
last beat before the reset leaves in cycle a - 1, and ``m_axis_tvalid`` is
low from cycle a to cycle b + 1 and on until beats accepted after the reset
reach the output. Every quad and status beat due from cycle a on is lost and
none is presented after the reset, as the Meltwater-IBP interface, section
5, gives.

9 Status and error recovery
===========================

The sticky flags are read at address 0x00B, and every status beat also
carries them in bits 37:32, with the frame count in bits 63:48. The block
marks no single quad as bad, so the host decides from the flags and the frame
count which frames to discard.

After an error the reader sends a flush, clears the flags by writing 0x3F to
0x00B (0x000B then 0x403F), sends the configuration again if config_refused
was set, and starts a new frame with a start-of-frame beat. The counters
follow their own count, not ``s_axis_tlast``, so a stream that lost or gained
a beat (flag tlast set in row after row) is re-aligned only by a reset: the
reader sends the flush, then resets the block as section 8 gives, and starts
again with the configuration and a start-of-frame beat.

10 Latency
==========

The quad of position p leaves two cycles after the beat of position p + L is
accepted, with L = (``PASSES`` + 2) x 976 + D = 4,903 beats, as given in the
Meltwater-IBP specification, section 2.3, and measured by the workload run
(latency check, run signoff-12). The latency is constant in beats, not in
cycles. While the reader sends a position beat every cycle, the quad leaves
4,905 cycles after the beat of position p, and every idle or configuration
cycle in between adds one cycle.

The output stream has no backpressure, so the writer must take a quad in
every cycle in which ``m_axis_tvalid`` is high. It places the quads by
counting them, not by time: the quad with ``m_axis_tuser[0]`` set is column
0 of row 0 of stripe 0 of a frame, and every later quad takes the next
position, row by row and stripe by stripe. The writer keeps stripe columns
8 to 967 and drops the overlap columns. The last 4,903 positions of a
stream leave only when the reader pushes them out, with the next stripe or
with a flush (section 7).

11 Scan
=======

The block has eight scan chains of 1,159 or 1,160 flip-flops, 9,279 in
all, stitched by location and cut again after the clock tree so that
neighbours share a clock net. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The chip connects the chains to its test controller and
ties ``scan_en`` low in the functional mode. With ``scan_en`` high every
clock gate is enabled and the chains shift on ``clk`` at 200 MHz (5 ns),
timed with the scan shift budgets of section 2. ``scan_out`` of chain 0
gives the complement of the bit shifted in, and the other seven chains give
the bit itself, as the chain list written by the flow (``scan_chains.txt``)
states. The scan shift simulation of the final netlist shifted 2,049 bits
through all eight chains with none wrong (run signoff-12). No test patterns are generated for the block.

12 Two-pass derivative
======================

The two-pass derivative of release 1.3 (Meltwater-IBP specification,
section 13) is a second hard macro with the same ports, beats and
registers at ``PASSES`` = 2 and five SRAMs. Its register and stream
differences are listed in the Meltwater-IBP interface, section 6. Both
macros carry the cell name ``meltwater``, so a chip instantiates one of
them. The derivative's layout is final, and its views are described in
the Meltwater hand-off views, section 6. Sections 1 to 11 hold for it
except where this section gives its own figures. Layout figures are read
from its final layout, and power, IR drop and slack from its sign-off run
tp-5 (commit c145cb1).

12.1 Outline and pins
---------------------

The block is 178.20 x 118.80 um (21,170 um\ :sup:`2`), the outline frozen
with its RTL (Meltwater-IBP specification, section 13.12). The pins keep
the edges and layers of the three-pass block, at places of their own, and
the north edge has no pins. The pin centres of each group are listed
below in block coordinates.

===============================================  ======  =====  ====  ============================
Pins                                             Edge    Layer  Pins  Centres (um)
===============================================  ======  =====  ====  ============================
``s_axis_tdata[0]`` to ``[15]``                  west    M4     16    x 0.042, y 12.540 to 18.300
``s_axis_tlast``, ``s_axis_tready``,             west    M4     5     x 0.042, y 18.684 to 20.220
``s_axis_tuser[0]``, ``[1]``, ``s_axis_tvalid``
``m_axis_tdata[0]`` to ``[63]``                  east    M4     64    x 178.158, y 3.516 to 27.708
``m_axis_tlast``, ``m_axis_tuser[0]``, ``[1]``,  east    M4     4     x 178.158, y 28.092 to 29.244
``m_axis_tvalid``
``rst_n``, ``clk``, ``scan_en``                  south   M5     3     y 0.042, x 87.084, 89.100
                                                                      and 91.116
``scan_in[i]``, ``scan_out[i]``, chains 0 to 3   south   M5     8     y 0.042, x 5.580 to 83.532
``scan_in[i]``, ``scan_out[i]``, chains 4 to 7   south   M5     8     y 0.042, x 94.668 to 172.620
===============================================  ======  =====  ====  ============================

The stream pins of each edge stand 0.384 um apart in the order listed,
with the data bits in rising index at rising y. The output pins lie below
the SRAM row along the north edge. On the south edge ``scan_in[i]``
precedes ``scan_out[i]``, and the scan pins of each half stand 11.136 um
apart. The block uses
M1 to M7 for signals and M8 and M9 for its grid over its whole area, so
the top routes no signals over it.

12.2 Keep-out
-------------

The monitor keep-out stays at 40% of the block width from the west edge
and at mid-height, centred at (71.280, 59.400) um, and it splits the SRAM
row between SRAMs 1 and 2. The final DEF holds the keep-out with its halo
as a placement blockage and as obstructions on M1 to M4, and the keep-out
itself lies 2 um inside it. Both boxes are listed below in block
coordinates.

=======================  ======================================  ===========================
Box                      Lower left to upper right (um)          Holds
=======================  ======================================  ===========================
Keep-out                 (63.280, 51.400) to (79.280, 67.400)    the monitor
Keep-out with halo       (61.280, 49.400) to (81.280, 69.400)    no cells, no block routing
                                                                 on M1 to M4
=======================  ======================================  ===========================

Block signals may cross the keep-out on M5 to M7.

12.3 Clock
----------

The tree has 417 clock buffers and 214 clock gates. The registers hang
behind the same ``BUFx4`` and two ``BUFx2`` as in the three-pass block, and
the five SRAM clock pins are fed from the pin by a branch of their own
with one repeater. The figures below are measured from the ``clk`` pin
on the final layout with its own extraction (``make
two-pass-clock-figures``), in ps.

=============================================  ================  ================
Figure                                         SS                FF
=============================================  ================  ================
Insertion delay, minimum                       217.7             125.7
Insertion delay, mean                          227.6             133.3
Insertion delay, maximum                       234.3             139.0
Register spread (maximum less minimum)         16.6              13.3
Worst setup skew of a timed pair               136.9             75.6
Worst hold skew of a timed pair                -135.6            -73.3
SRAM clock pins against the register mean      -102.0 to -91.9   -53.5 to -42.8
Window of specification section 9.1            -135 to -80       -70 to -40
=============================================  ================  ================

Every SRAM clock pin lies inside the window at both corners. As in the
three-pass block, the worst pairs are an SRAM and a register next to it.
Run tp-5 gives the same mean at SS, 227.6 ps, and puts every port
register within 9.4 ps of it. The insertion delay is 39.9 ps shorter at
SS and 20.9 ps shorter at FF than in release 1.2.

12.4 Port timing
----------------

The port budgets of section 2 hold unchanged, with the same external
delays, uncertainties, driving cell and load. The delays count from the
clock pin of ``g_stored_sample[1].u_sample_delay.g_slice[1].stage[6][3]``,
which the derivative's constraints take as the register nearest the mean
insertion delay at SS, so the chip clocks the neighbouring registers at
227.6 ps at SS. The worst port paths are listed below.

=================================  ======  ========  ======================================
Path                               Corner  Slack     Source
=================================  ======  ========  ======================================
register to output port, setup     SS      277.8 ps  run tp-5 (``m_axis_tdata[9]``)
register to output port, hold      FF      45.5 ps   run tp-5 (``m_axis_tdata[31]``)
input port to register, setup      SS      231.7 ps  run classes-2 on the extraction of
                                                     run tp-5 (``s_axis_tvalid``)
worst path of the block, setup     SS      51.1 ps   run tp-5
worst path of the block, hold      FF      10.9 ps   run tp-5
=================================  ======  ========  ======================================

12.5 Latency, flush and configuration
-------------------------------------

The latency is L = (``PASSES`` + 2) x 976 + D = 4 x 976 + 18 = 3,922
beats (Meltwater-IBP specification, section 13.7), which the workload run
of tp-5 measured 46 beats below the limit of 3,968. While the reader
sends a position beat every cycle, the quad of position p leaves 3,924
cycles after the beat of position p. The rules of section 10 hold
otherwise, and the last 3,922 positions of a stream leave only with the
next stripe or a flush.

A flush is ``PASSES`` + 3 = 5 rows of flush beats (4,880 beats). The last
quad leaves before the flush ends, because 4,880 beats exceed L. A flush
of four rows (3,904 beats) would leave the last 18 positions inside.

The gain tables of passes 1 and 2 take 64 words at 0x100 to 0x13F, so the
configuration packet of section 6 sends 64 gain writes. Addresses 0x140
to 0x15F are refused and read as 0. A stripe height below 5 is refused.

12.6 Power and IR drop
----------------------

The power of the workload run at 941 ps, measured by run tp-5 on the
final layout at the typical corner, is listed below by group. The SRAM
share is an estimate, because the SRAM has no power model beyond its
typical Liberty.

============================  ==========
Group                         Power (mW)
============================  ==========
Clock tree                    3.00
Registers                     5.65
Other logic                   4.74
Five SRAMs (estimate)         23.14
Total                         36.54
============================  ==========

The block's static IR drop, measured by run tp-5 with ideal supplies at
its pins and this power, is 0.68% (4.79 mV) on ``VDD`` and 0.67% (4.69 mV)
on ``VSS``. The worst point of both rails is the SRAM clock branch's
buffer near the north edge. The chip's grid may therefore drop at most
2.32% (16.2 mV) on ``VDD`` and 2.33% (16.3 mV) on ``VSS`` at the block's
pins, the rest of the specification's 3%. The drop rests on the SRAM
estimate and is an estimate as well.

12.7 Supply straps
------------------

The supply pins are vertical M9 straps, 1.6 um wide, and the straps of
one net repeat every 10.8 um, as in the three-pass block. The 17 ``VSS``
straps begin at x = 2.36 um and the 16 ``VDD`` straps at x = 7.76 um (left
edges), so each ``VDD`` strap lies 3.8 um to the right of a ``VSS``
strap. All of them start at y = 2.151 um. The ``VDD`` straps end at
y = 117.360 um and the ``VSS`` straps at y = 116.649 um.

12.8 Scan
---------

The block has eight scan chains, six of 762 flip-flops and chains 3 and 7
of 763, 6,098 in all. They take the same ports and shift at 5 ns with the
budgets of section 2. ``scan_out`` of chains 3 and 7 gives the complement
of the bit shifted in, and the other six chains give the bit itself, as
the flow's chain list of this layout states. Note that chain 0 of the
three-pass block is the inverting one. The scan shift simulation of this
layout's final netlist, one of the layout's own checks, shifted 2,054
bits through all eight chains with none wrong. No test patterns are
generated for the block.

12.9 Differences from the three-pass block
------------------------------------------

The figures that the chip team must take from this section instead of
sections 1 to 11 are listed below.

=========================  ============================================  ============================================================
Item                       Three passes                                  Derivative
=========================  ============================================  ============================================================
Outline                    225.99 x 150.66 um                            178.20 x 118.80 um
SRAMs                      8                                             5
Pin places                 Meltwater-IBP interface, section 1            section 12.1
Keep-out                   (82.396, 67.330) to (98.396, 83.330)          (63.280, 51.400) to (79.280, 67.400)
M9 straps                  21 ``VSS``, 20 ``VDD``                        17 ``VSS``, 16 ``VDD``
Clock buffers and gates    647 and 322                                   417 and 214
Insertion mean, SS and FF  267.5 and 154.2 ps                            227.6 and 133.3 ps
Port reference register    ``g_pass[2].u_pass_store.capture_high[114]``  ``g_stored_sample[1].u_sample_delay.g_slice[1].stage[6][3]``
Gain tables                0x100 to 0x15F                                0x100 to 0x13F
Least stripe height        6                                             5
Latency L                  4,903 beats                                   3,922 beats
Flush                      6 rows, 5,856 beats                           5 rows, 4,880 beats
Power in the workload      55.3 mW                                       36.54 mW
Static IR drop, ``VDD``    0.82%                                         0.68%
Scan chains                1,159 or 1,160 flip-flops,                    762 or 763 flip-flops, chains 3
                           chain 0 inverting                             and 7 inverting
=========================  ============================================  ============================================================

13 Spare-cell revision (release 1.4)
====================================

Release 1.4 is release 1.2 with spare cells placed across its logic, so
that a later change of the metal layers alone can mend or extend the
logic. It is a revision of all layers, and the metal-only change that uses
the spares will be a release of its own. The function, ports, registers
and latency are those of release 1.2, and every placed cell of release 1.2
keeps its place and its master. The cells added are 765 spares in 45
groups of 17 and two hold buffers on input paths whose capture clock the
spare gates moved. The contents of a group, its ties and the grid of the
groups are given in the Meltwater-IBP specification, section 14. The
two-pass derivative has no spares.

Sections 1 to 11 hold for the revision except where this section gives
its own figures. Layout figures are read from the spare layout (run
spare-1), and slack, power and IR drop from its sign-off run spare-2, both
at commit cbd3677.

13.1 Views
----------

The footprint does not change. The outline, pins, obstructions, pin order
and latency are those of release 1.2, so the chip's floorplan, its
connections to the block and its stream timing in beats stay as they are.
The chip takes a new GDS, netlist, SPEF, Liberty pair and SDC. The views
are compared with those of release 1.2 below.

=================  ============================================================
View               Release 1.4 against release 1.2
=================  ============================================================
GDS                new, with the spare cells and their wiring
LEF                byte-equal
Liberty, SS        new, written from the spare layout
Liberty, FF        new, written from the spare layout
Netlist            new, 33,993 instances (767 more)
SPEF               new
SDC                new, with another port reference register (section 13.2)
                   and every other line equal
Pin order          byte-equal
Latency            byte-equal, 4,903 beats
=================  ============================================================

The Meltwater hand-off views, section 7, give the files and their checks.

13.2 Clock and port timing
--------------------------

The clock gate of each spare group taps a leaf net of the register tree,
45 gates on 30 leaf nets, and its enable and test enable are tied low.
The gates pass no clock in either mode, so the 90 spare flip-flops hold
still. The added clock pins load the tapped leaves. The figures below are
measured from the ``clk`` pin on the final layout with its own extraction
(``make spare-clock-figures``), in ps, beside those of release 1.2 from
section 1.

=============================================  ==========  ==========  ==========  ==========
Figure                                         SS, 1.4     FF, 1.4     SS, 1.2     FF, 1.2
=============================================  ==========  ==========  ==========  ==========
Insertion delay, minimum                       253.1       143.2       253.1       143.2
Insertion delay, mean                          268.2       154.6       267.5       154.2
Insertion delay, maximum                       277.9       160.6       274.7       160.6
Register spread (maximum less minimum)         24.8        17.4        21.6        17.4
Worst setup skew of a timed pair               153.7       80.5        148.4       80.5
Worst hold skew of a timed pair                -148.0      -79.4       -148.0      -79.4
SRAM clock pins against the register mean      -113.0 to   -58.3 to    -112.3 to   -57.9 to
                                               -102.0      -47.0       -101.3      -46.6
Spare flip-flops, once their gate is enabled   256.5 to    147.2 to    none        none
                                               274.0       157.9
=============================================  ==========  ==========  ==========  ==========

The latest register at SS comes 3.2 ps later than in release 1.2, and the
mean moved by 0.7 ps. The SRAM clock pins keep their arrival and stay
inside the window of the Meltwater-IBP specification, section 9.1. The
spare flip-flops would be clocked inside the register spread at both
corners.

The port budgets of section 2 hold with the same external delays,
uncertainties, driving cell and load. The delays count from the clock pin
of ``g_pass[1].u_correction_pass.gains[239]``, the register nearest the
mean at SS on this layout, so the chip clocks the neighbouring registers
at 268.2 ps at SS. This register is the only change in the SDC.

13.3 Timing and power
---------------------

The sign-off figures of the revision are listed below beside those of
release 1.2 (run signoff-15). The Liberty figures are those of the views'
own checks. Power and IR drop rest on the SRAM estimate of section 4.

=============================================  ======================  ======================
Figure                                         Release 1.4             Release 1.2
=============================================  ======================  ======================
Setup slack at SS, both modes                  +48.7 ps                +48.7 ps
Hold slack at FF, both modes                   +9.8 ps                 +10.5 ps
Liberty minimum period, SS and FF              898.11 and 521.83 ps    898.12 and 521.76 ps
``clk`` to ``m_axis_tvalid``, SS, late         459.03 ps               458.97 ps
``clk`` to ``m_axis_tvalid``, FF, late         248.10 ps               248.07 ps
Standard-cell area                             6,152.5 um\ :sup:`2`    6,052.0 um\ :sup:`2`
Power in the workload, TT                      55.50 mW                55.37 mW
Logic power (all less the SRAMs)               18.62 mW                18.49 mW
Static IR drop, ``VDD``                        0.82% (5.72 mV)         0.82%
Static IR drop, ``VSS``                        0.67% (4.7 mV)          0.67%
=============================================  ======================  ======================

The worst hold end at FF is a scan input in the configuration unit
(``u_config.gains[698]``), 0.7 ps below release 1.2. The 9.8 ps still
cover the 4 to 6 ps by which flat timing at the top can read the block's
hold worse than the block alone (section 5). The IR drop is unchanged, so
the chip's grid keeps the allowance of section 4.

13.4 Scan
---------

The eight chains of release 1.2 are unchanged, and the chain list of the
revision equals that of release 1.2. The spare flip-flops are on no
chain, and their scan input and scan enable are tied low, as is the test
enable of every spare gate, so ``scan_en`` opens no spare gate. The scan
shift simulation of the revision's final netlist shifted 2,226 bits
through all eight chains with none wrong.

13.5 Using the spares
---------------------

The spare cells and their tie and clock nets carry the names given in
the Meltwater-IBP specification, section 14.2, such as
``spare_c04r1_nand0`` and the tie net ``spare_c04r1_low``. Every spare
output but the gated clock of the two flip-flops is open. Every placed
logic cell lies within 20.6 um (Manhattan) of the centre of a group.

A metal-only change may touch the layers listed below and no other.

===========================================  ==========================================
Layers                                       In a metal-only change
===========================================  ==========================================
M1 to M7 and the vias between them           signal wiring may change
M8, M9 and their vias                        unchanged (power grid)
Pins                                         unchanged
Base layers (wells, diffusion, gate, cuts    unchanged
below M1, threshold implants)
===========================================  ==========================================

The change uses only the cells of the spare groups, the tie cells
included, and adds no cell, because every free site holds fill. It
connects the spares by wiring in the steps below.

#. A spare input is taken off its tie by cutting the input's branch of
   the group's tie net and joining the input to the new net. The tie cell
   keeps its other loads, and inputs that the new logic leaves unused
   stay tied.
#. A spare output is wired to its loads.
#. A spare flip-flop is clocked by its group's gate. The gate's enable is
   cut from ``spare_<group>_low`` and driven by the new enable logic. Its
   test enable is cut from the same net and joined to ``scan_en``, so that
   the gate opens in the scan mode as every other gate does (section 11).
#. A spare flip-flop joins a scan chain by wiring. Its scan input is cut
   from the tie and joined to the output of the chain's previous
   flip-flop, its output to the next flip-flop's scan input, and its scan
   enable to ``scan_en``. Where the link crosses from one clock branch to another, the group's
   delay cells (``dly0``, ``dly1``) are put in the link for hold
   (finding R29 of the Meltwater-IBP design review, section 7). The chain
   list is then written again.

The metal-only change is signed off as a release of its own, with new
views.

14 Range flag revision (release 1.5)
====================================

Release 1.5 is release 1.4 with flag 6 of the sticky flags
(``range_clamped``), which tells the host that the output range changed a
sample of a quad. Only the metal and via layers differ from release 1.4.
The base layers, the place and master of every cell, the power grid and
the pins are those of release 1.4, and the change uses 55 of its spare
cells and moves 9 pins of existing cells (Meltwater-IBP specification,
section 15). Ports, registers other than the flags, and latency are those
of release 1.4. The two-pass derivative has no flag 6.

Sections 1 to 11 and 13 hold for the revision except where this section
gives its own figures. Layout figures are read from the finish stage of
run flag-1, and the view figures from the views' own checks on that
layout.

14.1 Views
----------

The footprint does not change, so the chip's floorplan, its connections to
the block and its stream timing in beats stay as they are. The chip takes
a new GDS, netlist, SPEF, Liberty pair and SDC. The views are compared
with those of release 1.4 below.

=================  ============================================================
View               Release 1.5 against release 1.4
=================  ============================================================
GDS                new, metal and via layers changed
LEF                byte-equal
Liberty, SS        new, written from the changed layout
Liberty, FF        new, written from the changed layout
Netlist            new, the same 33,993 instances with changed connections
SPEF               new
SDC                new, with another port reference register and every other
                   line equal
Pin order          byte-equal
Latency            byte-equal, 4,903 beats
=================  ============================================================

The port budgets of section 2 hold with the same external delays,
uncertainties, driving cell and load. The five flip-flops of the flag are
clocked now, which moves the mean clock arrival, so the delays count from
the clock pin of ``u_input_store.capture_even[61]``, the register nearest
the mean at SS on this layout (268.5 ps). This register is the only change
in the SDC. The Meltwater hand-off views, section 8, give the files and
their checks.

14.2 Flag 6
-----------

Flag 6 is set by every quad that leaves with a sample changed by the
bounds lo and hi, and by nothing else. With the reset bounds it stays 0,
and every beat equals that of release 1.4. A host reads it in bit 6 of the
value at 0x00B or in bit 38 of any status beat, and clears it by writing 1
to bit 6 at 0x00B, as below.

==================  ==============================================================
``s_axis_tdata``    Command
==================  ==============================================================
0x000B              set pointer to 0x00B
0x8000              read, flag 6 in bit 6 of the value and in bit 38
0x4040              write 1 to bit 6, which clears flag 6 and leaves the others
==================  ==============================================================

The write increments the pointer, so a second read needs the pointer set
again. The recovery of section 9 clears flags 0 to 5 with 0x403F, which
leaves flag 6 set. To clear all seven flags the host writes 0x407F instead,
and release 1.4 ignores bit 6 of that write. A read shows flag 6 set when
a clamped quad was presented on ``m_axis`` before its status beat and after
the last clear or reset, as the Meltwater-IBP interface, section 4.5,
gives. No quad due at a reset is presented after it (section 8), so none
of them sets flag 6.

14.3 Timing
-----------

The figures of the finish stage of run flag-1 are listed below beside
those of the finish stage of release 1.4. The Liberty figures are those of
the views' own checks. No cell changed, so the standard-cell area is that
of release 1.4.

=============================================  ======================  ======================
Figure                                         Release 1.5             Release 1.4
=============================================  ======================  ======================
Setup slack at SS, finish stage                +42.9 ps                +42.9 ps
Hold slack at FF, finish stage                 +10.2 ps                +10.2 ps
Hold slack at SS, finish stage                 +28.4 ps                +28.4 ps
Insertion delay, mean, SS and FF               268.5 and 154.7 ps      268.2 and 154.6 ps
Insertion delay, minimum to maximum, SS        253.6 to 278.3 ps       253.1 to 277.9 ps
Insertion delay, minimum to maximum, FF        143.3 to 160.7 ps       143.2 to 160.6 ps
Register spread, SS and FF                     24.7 and 17.4 ps        24.8 and 17.4 ps
SRAM clock pins against the mean, SS           -113.2 to -102.2 ps     -113.0 to -102.0 ps
SRAM clock pins against the mean, FF           -58.4 to -47.1 ps       -58.3 to -47.0 ps
Liberty minimum period, SS and FF              898.11 and 521.94 ps    898.11 and 521.83 ps
``clk`` to ``m_axis_tvalid``, SS, late         459.88 ps               459.03 ps
``clk`` to ``m_axis_tvalid``, FF, late         248.53 ps               248.10 ps
Standard-cell area                             6,152.5 um\ :sup:`2`    6,152.5 um\ :sup:`2`
=============================================  ======================  ======================

The SRAM clock pins stay inside the window of the Meltwater-IBP
specification, section 9.1, at both corners. Every new and changed end
keeps at least 66.7 ps of setup at SS and 17.2 ps of hold at FF, and the
quad paths into the output registers keep their slack within 2.1 ps.
The sign-off run of the revision (so-eco2-2) gave +48.7 ps of setup at SS
and +9.8 ps of hold at FF, as release 1.4, 55.52 mW in the workload
(55.50 mW in release 1.4) and a static IR drop of 0.82% on ``VDD`` and
0.67% on ``VSS``.

14.4 Scan
---------

The five flip-flops of the flag join chains 5, 6 and 7 by wiring, and
their gates open with ``scan_en`` like every other gate. The chain lengths
are listed below, with the chains whose ``scan_out`` gives the complement
of the bit shifted in, as the chain record of each release states.

=======  ===========  ===========  ====================  ====================
Chain    Release 1.4  Release 1.5  Inverted, 1.4         Inverted, 1.5
=======  ===========  ===========  ====================  ====================
0        1,159        1,159        yes                   yes
1        1,170        1,170        no                    no
2        1,170        1,170        no                    no
3        1,180        1,180        no                    no
4        1,160        1,160        no                    no
5        1,191        1,193        yes                   yes
6        1,160        1,162        no                    no
7        1,160        1,161        no                    yes
Total    9,350        9,355
=======  ===========  ===========  ====================  ====================

The spare flip-flop joined to chain 7 passes the complement of its scan
input on, so ``scan_out[7]`` now gives the complement of the bit shifted
in, and the test controller must expect it. The scan shift simulation of
the release 1.5 final netlist compared 2,237 bits over the eight chains,
with none wrong.

14.5 Spares left
----------------

Of the 675 spare cells that a change can use (765 less the 90 tie cells),
release 1.5 uses 55 in 12 of the 45 groups, so 620 are left. They are
listed below by kind.

===================  =====  ====  ====
Kind                 1.4    Used  Left
===================  =====  ====  ====
flip-flop            90     5     85
clock gate           45     5     40
NAND2                90     7     83
NOR2                 90     11    79
AOI22                45     6     39
OAI22                45     4     41
XOR2                 45     0     45
inverter             90     3     87
buffer               45     0     45
delay cell           90     14    76
Total                675    55    620
===================  =====  ====  ====

The four OAI22 cells serve as NOR2 gates. The 33 groups that the change
did not touch are complete, each with two flip-flops behind a free gate.
In the five groups whose flip-flop the change uses, the other flip-flop
shares the gate and its enable, so it can only serve a register that
loads with flag 6. A later change therefore has 80 flip-flops for
registers of its own enables, 40 gates for them, and 76 delay cells for
hold on its scan links. The groups c07r1 and c08r1 keep 5 and 4 cells, so
new logic near them may have to come from groups farther off.

15 1.2 GHz grade (release 1.6)
==============================

Release 1.6 is the three-pass block with the function of release 1.5,
laid out anew for ``clk`` at 833 ps (1.2 GHz). It takes the place of
release 1.5 in the chip's faster speed bin. Its footprint, pins, pin order
and latency in beats are those of release 1.5, so the chip's floorplan and
its connections to the block stay as they are. The clock period, the
timing views, the power and the clock insertion delay change
(Meltwater-IBP specification, section 16). The spare groups of release 1.4
stand in the grade again, placed anew, and none of them is used.

Sections 1 to 11, 13 and 14 hold for the grade except where this section
gives its own figures. Layout figures are read from the final layout of
run g16-write, and slack, power and IR drop from its sign-off run
so-grade-2.

15.1 Views
----------

The chip takes the grade's GDS, netlist, SPEF, Liberty pair and SDC, and
keeps the abstract, pin order and latency of release 1.5. The views are
compared with those of release 1.5 below.

=================  ============================================================
View               Release 1.6 against release 1.5
=================  ============================================================
GDS                new, from the grade's own layout
LEF                byte-equal
Liberty, SS        the grade's own, written from its layout at 833 ps
Liberty, FF        the grade's own, written from its layout
Netlist            new, 33,442 instances with the eight SRAMs (33,993 in
                   release 1.5)
SPEF               new
SDC                new, with the period of 833 ps and another port reference
                   register, every other line equal
Pin order          byte-equal
Latency            byte-equal, 4,903 beats
=================  ============================================================

The Meltwater hand-off views, section 9, give the files and their checks.

15.2 Clock and port timing
--------------------------

The block runs at 833 ps in the functional mode and at 5 ns in the scan
shift mode. Its tree is built anew from the ``clk`` pin, with 659 clock
buffers, and it clocks the 327 gates of the RTL and the 45 spare gates,
which the tree stage takes as sinks like the others. The registers hang
behind the root buffers of section 1, and the SRAM clock pins are fed by
their own branch ahead of them. The figures below are measured from the
``clk`` pin on the final layout with its own extraction (``make
grade-clock-figures``), in ps, beside those of release 1.5 from section
14.3.

=============================================  ==========  ==========  ==========  ==========
Figure                                         SS, 1.6     FF, 1.6     SS, 1.5     FF, 1.5
=============================================  ==========  ==========  ==========  ==========
Insertion delay, minimum                       252.4       143.2       253.6       143.3
Insertion delay, mean                          262.5       152.0       268.5       154.7
Insertion delay, maximum                       271.3       160.1       278.3       160.7
Register spread (maximum less minimum)         18.9        16.9        24.7        17.4
SRAM clock pins against the register mean      -109.0 to   -56.9 to    -113.2 to   -58.4 to
                                               -97.3       -44.8       -102.2      -47.1
=============================================  ==========  ==========  ==========  ==========

The chip balances its tree to a mean insertion delay 6.0 ps shorter at SS
and 2.7 ps shorter at FF than for release 1.5. The SRAM clock pins stay
inside the window of the Meltwater-IBP specification, section 9.1, which
the grade keeps at both corners. The sign-off run gives a clock latency of
262.9 ps at SS and 152.5 ps at FF, a skew of 19.4 ps and a port skew of
9.8 ps (so-grade-2).

The external delays, uncertainties, driving cell and load of section 2
hold, so the budgets inside the block shrink by the 108 ps of the shorter
period, as listed below.

==========================  ===============  ==================  ===========
Ports                       Mode             External delay      Inside
==========================  ===============  ==================  ===========
inputs                      functional       330 ps              473 ps
outputs                     functional       420 ps              383 ps
inputs and outputs          scan shift       2.0 ns              2.97 ns
==========================  ===============  ==================  ===========

The delays count from the clock pin of
``g_sample_delay[1].u_sample_delay.g_slice[0].stage[6][2]``, the register
nearest the mean at SS on this layout, so the chip clocks the neighbouring
registers at 262.5 ps at SS. The worst input port path keeps +120.7 ps of
setup at SS and the worst output port path +109.8 ps (class report of
g16-write).

15.3 Timing and power
---------------------

The sign-off figures of the grade are listed below beside those of release
1.5 (run so-eco2-2). The Liberty figures are those of the views' own
checks. Power and IR drop rest on the SRAM estimate of section 4.

=============================================  ======================  ======================
Figure                                         Release 1.6             Release 1.5
=============================================  ======================  ======================
Clock period                                   833 ps                  941 ps
Setup slack at SS, functional mode             +24.5 ps                +48.7 ps
Hold slack at FF, both modes                   +10.3 ps                +9.8 ps
Liberty minimum period, SS and FF              812.07 and 479.47 ps    898.11 and 521.94 ps
``clk`` to ``m_axis_tvalid``, SS, late         415.41 ps               459.88 ps
``clk`` to ``m_axis_tvalid``, FF, late         230.06 ps               248.53 ps
Standard-cell area                             6,133.95 um\ :sup:`2`   6,152.5 um\ :sup:`2`
Power in the workload, TT                      61.05 mW                55.52 mW
SRAMs in it                                    40.01 mW                36.88 mW
Logic power (all less the SRAMs)               21.03 mW                18.64 mW
Static IR drop                                 0.61%                   0.82% on ``VDD``,
                                                                       0.67% on ``VSS``
=============================================  ======================  ======================

Power rises with the clock rate. Of the grade's power, the clock tree draws
4.94 mW and leakage 1.11 mW (so-grade-2). The hold slack of 10.3 ps at FF
still covers the 4 to 6 ps by which flat timing at the top can read the
block's hold worse than the block alone (section 5). The IR drop is below
that of release 1.5, so the chip's grid keeps at least the allowance of
section 4. The setup slack of the shift mode is +2,582.7 ps at SS.

15.4 Scan
---------

The chains are stitched anew on the grade's layout. The eight chains hold
1,169 to 1,170 flip-flops each, 9,359 in all, four more than in release
1.5 because of the copied write-data selects. The order and the
flip-flops of each chain are the grade's own, so the test controller
takes the grade's chain record and not that of release 1.5. The spare
flip-flops are on no chain, and their scan input and scan enable are tied
low, as is the test enable of every spare gate, so ``scan_en`` opens no
spare gate. The scan shift simulation of the grade's final netlist shifted
2,049 bits through the eight chains with none wrong (g16-write).

15.5 Spares
-----------

The grade holds 45 spare groups of 17 cells, 765 cells, with the cells,
names and ties of release 1.4 (Meltwater-IBP specification, section
14.2), such as ``spare_c04r1_nand0`` and the tie net ``spare_c04r1_low``.
They are placed anew on the grade's layout, so their places differ from
those of release 1.4, and every placed logic cell lies within 20.5 um
(Manhattan) of the centre of a group. Flag 6 comes from the RTL in the
grade, so no spare cell is used, and all 675 cells other than the ties are
free for a later change.

Each spare gate is a sink of the tree that the tree stage built, with its
enable and test enable tied low, so the 90 spare flip-flops hold still in
both modes. A metal-only change of the grade uses the spares by the
layers and steps of section 13.5. The gate needs no tap, because its clock
pin is already on a net of the tree. The clock arrival of the spare
flip-flops with their gate enabled has not been measured on the grade's
layout.

15.6 What does not differ
-------------------------

The items of the block that the grade leaves as in release 1.5 are listed
below.

=============================  =================================================
Item                           As in release 1.5
=============================  =================================================
Outline, pins and pin order    225.99 x 150.66 um, the LEF and pin order
                               byte-equal (sections 3 and 13.1)
Keep-out and its halo          the boxes of section 3
Supply pins and straps         the M9 straps of section 4
Layers used by the block       M1 to M7 for signals, M8 and M9 for the grid
Reset and scan shift mode      sections 1 and 11, the shift at 5 ns
Port external delays           330 ps in, 420 ps out, the driving cell and load
                               of section 2
Configuration, status, flags   sections 6 to 9 and 14.2, flag 6 included
Latency                        4,903 beats, 4,905 cycles at full rate
SRAM clock window              the window of the specification, section 9.1
=============================  =================================================

16 Release 1.7
==============

Release 1.7 mends the reset of ``m_axis_tvalid`` and derates the SRAM's
setup and hold checks in every configuration, and lays each one out again
(Meltwater-IBP specification, section 17). The ports, beats, registers,
outlines, pins, pin order, keep-out and latency of every configuration
stay as they were. The figures of sections 1 and 2 and of section 5 for
the three-pass block are those of release 1.7; those of sections 12 to 15
describe the layouts as first released, and the figures of release 1.7
for those configurations are listed below. Layout figures are read from
the final layouts of run lay-4, which run signoff-22 rebuilt byte for
byte, and slack, power and IR drop from the sign-off runs of signoff-22.

16.1 What the chip takes
------------------------

=================  ============================================================
View               Release 1.7 against the configuration's earlier release
=================  ============================================================
GDS                new, from the new layout
LEF                byte-equal
Liberty, SS        new, written from the new layout
Liberty, FF        new, written from the new layout
Netlist            new; instance names other than the registers, the SRAMs
                   and the spare cells need not match
SPEF               new
SDC                new: two lines derate the SRAM's setup and hold checks by
                   10%, and the port delays count from another reference
                   register (views datasheet, section 10)
Pin order          byte-equal
Latency            byte-equal
=================  ============================================================

The reader and the writer see one change of behaviour: in a reset,
``m_axis_tvalid`` is low from cycle a to cycle b + 1, and no beat due at
the reset leaves after it (section 8). A writer that counted on the first
two beats after edge a, as the interface allowed before, receives none.

16.2 Clock
----------

The registers of every configuration hang behind a ``BUFx4`` and two
``BUFx2`` at the root of their tree. The figures below are measured from
the ``clk`` pin on each final layout with its own extraction, in ps.

====================  ==============  ==============  ==============  ==================  ================
Configuration         Mean, SS        Mean, FF        Spread, SS      SRAM pins, SS       SRAM pins, FF
                                                      and FF
====================  ==============  ==============  ==============  ==================  ================
release 1.1           264.2           151.9           24.9, 16.4      -113.1 to -102.2    -57.7 to -46.3
release 1.2           264.5           152.1           27.2, 16.4      -113.2 to -102.4    -57.8 to -46.4
release 1.4           265.5           152.6           31.9, 24.1      -114.9 to -104.0    -58.6 to -47.3
release 1.5           265.7           152.7           32.0, 24.0      -115.0 to -104.1    -58.7 to -47.3
two-pass derivative   249.4           143.7           16.5, 14.1      -108.8 to -100.3    -54.5 to -45.2
1.2 GHz grade         281.0           162.5           23.5, 15.7      -128.2 to -117.0    -67.4 to -55.9
====================  ==============  ==============  ==============  ==================  ================

Every SRAM clock pin lies inside the window of the Meltwater-IBP
specification, section 9.1, at both corners. The spread of releases 1.4
and 1.5 includes the spare flip-flops, which the spare groups' gates
clock from the tree.

16.3 Scan
---------

The chain lengths of each final netlist are listed below, with ``i``
after a chain whose ``scan_out`` gives the complement of the bit shifted
in. Release 1.4 keeps the chains of release 1.2, since its spare
flip-flops are on no chain.

====================  ==================================================================  =======
Configuration         Chains 0 to 7                                                       Total
====================  ==================================================================  =======
release 1.1           1,159 i, 1,160, 1,160, 1,160, 1,160, 1,160, 1,160, 1,160            9,279
release 1.2, 1.4      1,159 i, 1,160, 1,180, 1,180, 1,160, 1,160, 1,191 i, 1,160          9,350
release 1.5           1,159 i, 1,160, 1,180, 1,180, 1,160, 1,160, 1,193 i, 1,163 i        9,355
two-pass derivative   762, 762, 762, 763 i, 762, 762, 762, 763 i                          6,098
1.2 GHz grade         1,169 i, 1,170, 1,170, 1,170, 1,170, 1,170, 1,170, 1,170            9,359
====================  ==================================================================  =======

16.4 Timing and power
---------------------

The sign-off figures of each configuration are listed below (signoff-22),
setup at SS and hold at FF in both modes, power in the workload at TT and
static IR drop with each SRAM at 1.5 mW. Power and IR drop rest on the
SRAM estimate of section 4.

====================  ===========  ==========  ==============  ============  ================
Configuration         Setup (ps)   Hold (ps)   Power (mW)      Logic (mW)    IR, VDD and VSS
====================  ===========  ==========  ==============  ============  ================
release 1.1           +71.6        +10.7       55.08           18.21         0.65%, 0.64%
release 1.2           +57.6        +9.6        55.16           18.29         0.65%, 0.64%
release 1.4           +58.2        +10.0       55.29           18.42         0.65%, 0.64%
release 1.5           +50.0        +10.1       55.31           18.44         0.65%, 0.64%
two-pass derivative   +63.4        +11.1       36.51           13.35         0.68%, 0.68%
1.2 GHz grade         +25.4        +10.0       61.17           21.18         0.93%, 0.62%
====================  ===========  ==========  ==============  ============  ================

The hold slack of 9.6 ps and more at FF covers the 4 to 6 ps by which
flat timing at the top can read the block's hold worse than the block
alone (section 5). The chip's grid may drop the rest of the
specification's 3% at the block's pins.
