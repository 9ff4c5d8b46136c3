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
tree from it, with 647 clock buffers and 322 clock gates (318 in release 1.1;
the four of release 1.2 hang on nets of that tree). The registers hang
behind a ``BUFx4`` and a ``BUFx2`` at the root of their tree, and the eight
SRAM clock pins are fed from the pin by a branch of their own, so that they
are clocked ahead of the registers (Meltwater-IBP specification, section
9.1).

The chip balances its own tree to the block's insertion delay, measured from
the ``clk`` pin to the register clock pins on the final layout with its own
extraction (``make eco-clock-figures`` and ``make clock-figures``, steps of
run signoff-15). The figures are listed below in ps for release 1.2, the ECO
layout, beside release 1.1.

=============================================  ==========  ==========  ==========  ==========
Figure                                         SS, 1.2     FF, 1.2     SS, 1.1     FF, 1.1
=============================================  ==========  ==========  ==========  ==========
Insertion delay, minimum                       253.1       143.2       252.5       143.1
Insertion delay, mean                          267.5       154.2       266.9       154.0
Insertion delay, maximum                       274.7       160.6       273.9       160.6
Register spread (maximum less minimum)         21.6        17.4        21.3        17.5
Worst setup skew of a timed pair               148.4       80.5        148.4       80.5
Worst hold skew of a timed pair                -148.0      -79.4       -147.9      -79.4
SRAM clock pins against the register mean      -112.3 to   -57.9 to    -111.8 to   -57.7 to
                                               -101.3      -46.6       -100.8      -46.4
=============================================  ==========  ==========  ==========  ==========

The skews are the timer's, over every pair of registers, clock gates and
SRAMs that a path joins, with the pessimism removal taken and the
uncertainty left out. The worst pairs are an SRAM and a register next to
it, whose lead is intended: a write-data register to the SRAM for setup and
the SRAM to its capture register for hold. The 71 flip-flops of release 1.2
lie between 266.6 and 273.4 ps at SS and between 152.4 and 156.7 ps at FF,
inside the spread of the registers of release 1.1. Against release 1.0 the
insertion delay rose by 82 ps at SS with the clock gates and the root
buffers of release 1.1, and the port budgets of section 2 count from the
register nearest the mean at SS.

``rst_n`` is active low and synchronous to ``clk``. The top must drive it from
a register on ``clk``. Edge a is the first rising edge at which ``rst_n`` is
sampled low and edge b the first after it at which it is sampled high. A
reset of one edge (b - a = 1) is the minimum, as the Meltwater-IBP
specification, section 7.2, gives. ``s_axis_tready`` is low from cycle a and
high again from cycle b + 2, so the first beat after a reset is taken in
cycle b + 2 at the earliest, at the edge b + 3 that ends it. The last beat accepted before the reset is the
one at edge a. Resetting the block resets all of it, because it has one reset
domain, and the reader holds its beat until ``s_axis_tready`` rises.

2 Port timing
=============

The block is timed with the external delays listed below, a setup uncertainty
of 30 ps and a hold uncertainty of 8 ps. Each port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. The delays count from the clock
arrival at the register nearest the mean insertion delay, so the chip clocks
the neighbouring registers at that mean (266.9 ps at SS in release 1.1,
184.7 ps in release 1.0).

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
layout with ideal supplies at these pins (run signoff-12), is 0.82% (5.7 mV)
on ``VDD`` and 0.67% (4.7 mV) on ``VSS``, at 55.3 mW and with each SRAM
counted at 1.5 mW (release 1.0: 1.43% and 1.25% at 63.4 mW). The drop of
the chip's grid down to the pins adds to the block's, so the chip's grid may
drop at most the rest of the specification's 3%, which is 2.18% (15.3 mV)
on ``VDD`` and 2.33% (16.3 mV) on ``VSS`` at the block's pins. The SRAM has no power model beyond its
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
10.5 ps to spare in both releases (run signoff-15), which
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
left by the reset, whatever had been configured. Quads and status beats still
due when the reset arrived may be lost, as the Meltwater-IBP interface,
section 5, gives.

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
a beat stays shifted until this is done.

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
section 13) is a second macro with the same ports, beats and registers at
``PASSES`` = 2, whose differences are listed in the Meltwater-IBP
interface, section 6. Its views are kept in ``views/two_pass`` (views
datasheet, section 6). The figures of its first full pass (run tp-3) that
the chip needs are listed below.

====================================  ==============================================
Item                                  Derivative
====================================  ==============================================
Outline                               178.20 x 118.80 um (21,170 um\ :sup:`2`)
Input stream pins                     west edge, y 12.56 to 20.24 um
Output stream pins                    east edge, y 3.54 to 29.26 um
Clock, reset and scan enable          south edge, x 89.10, 87.08 and 91.12 um
Clock insertion, SS and FF            mean 227.6 and 133.3 ps, spread 16.6 and
                                      13.3 ps
SRAM clock pins against the mean      -102.0 to -91.9 ps at SS, -53.5 to -42.8 ps
                                      at FF
Latency                               L = 4 x 976 + 18 = 3,922 beats
Flush                                 ``PASSES`` + 3 = 5 flush rows (4,880 beats)
Power in the workload                 36.55 mW, of which 23.15 mW in the five
                                      SRAMs (estimate)
Static IR drop                        0.68% (4.8 mV)
Scan                                  8 chains of 762 or 763 flip-flops, 6,098 in
                                      all
====================================  ==============================================

The pin places of the derivative are its own, so a chip that can take
either macro must route to each. Its scan chains follow the record of its
own layout (``scan_chains.txt``). Chains 3 and 7 give the complement of
the bit shifted in, and the other six the bit itself, as that record
states.
