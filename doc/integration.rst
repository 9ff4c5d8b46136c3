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
tree from it.

``rst_n`` is active low and synchronous to ``clk``. The top must drive it from
a register on ``clk`` and hold it low for at least the minimum length given in
the Meltwater-IBP specification, section 7.2. Resetting the block resets all of
it, because it has one reset domain. ``s_axis_tready`` is low while any stage
is in reset, and the reader holds its beat until ``s_axis_tready`` rises.

``scan_en`` must be held at 0 in the functional mode. In the scan shift mode
the eight chains run from ``scan_in[i]`` to ``scan_out[i]``.

2 Port timing
=============

The block is timed with the external delays listed below, a setup uncertainty
of 30 ps and a hold uncertainty of 8 ps. Each port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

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

The pins stand on the edges listed in the Meltwater-IBP interface, section 1.
The block uses the signal layers M1 to M7 over its whole area, and its power
grid takes M8 and M9, so the top routes no signals over it.

The top level places its process and voltage monitor in a 16 x 16 um keep-out
centred 40% of the block width from the west edge and at mid-height. The area
and a 2 um halo around it hold no cells of the block, no block routing on M1 to
M4 and no M1 or M2 rails. Block signals may cross it on M5 to M7. The exact
position follows from the outline, which is fixed at RTL freeze.

4 Power
=======

The supply pins ``VDD`` and ``VSS`` are on M9, where the block's M8 and M9
grid covers its whole area. The block keeps its static IR drop within 3% of the
supply on each rail, counting each SRAM at 1.5 mW. The drop of the chip's grid
down to these pins adds to it, so the chip's share of the IR drop limit must
leave room for the block's.

5 Hand-off views
================

The views that the block hands to the chip are listed below. They are
written from the routed block by ``make views``, each timing view in a
session with its corner alone, and the datasheet Meltwater hand-off views
gives their conditions, figures and checks. The LEF, both Liberty files,
the SDC and the pin order are kept with the design and are compared with
each new build by the sign-off run. The netlist and SPEF are rebuilt only.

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
Latency            L beats, L + 2 cycles with a position beat every cycle
=================  ==========================================================

The timing models hold no derate, so the chip derates the block as one
cell. Sign-off reads hold at FF with 8.6 ps to spare (run signoff-5), which
covers the 4 to 6 ps by which flat timing at a top can read a block's hold
worse than the block alone. No view is written for the scan shift mode,
whose port budgets are given in section 2.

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
0x0100              set pointer to 0x100
0x4000 + gain       96 writes, the gain tables of passes 1 to 3 (0x4080 for 0.5)
0x000B              set pointer to 0x00B
0x8000              read, answered by a status beat with the flags in bits 37:32
==================  ==============================================================

The frame then starts with a start-of-frame beat (``s_axis_tuser`` = 01) at
column 0. A write to the stripe height below ``PASSES`` + 3, or of 0 stripes,
is refused and sets config_refused.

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
accepted, with L = (``PASSES`` + 2) x 976 + D beats as given in the
Meltwater-IBP specification, section 2.3. The latency is constant in beats.
While the reader sends a position beat every cycle, the quad leaves L + 2
cycles after the beat of position p, and every idle or configuration cycle in
between adds one cycle.
