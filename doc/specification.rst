===========================
Meltwater-IBP specification
===========================

.. |D| replace:: 23
.. |RESET_MIN| replace:: 1
.. |READY_CYCLES| replace:: 2

1 Design
========

Meltwater-IBP doubles the resolution of 10-bit luma in both directions by
iterative back-projection. It is the upscaler of a 4K-to-8K broadcast format
converter, and the chip holds one instance. The frame reader feeds it each 4K
frame as four vertical stripes of 976 columns (960 columns and 8 columns of
overlap on each side), one stripe after another. The writer places the output
quads into the 8K frame at a constant offset from the input.

A 2x polyphase interpolator forms the first estimate. Each of ``PASSES``
correction passes then averages the estimate over 2x2 boxes, forms the
residual against the input, upsamples the residual bilinearly, scales it by a
gain and adds it back. The gain is looked up in a table of the pass with an
index that a noise estimator derives from the lower median of the eight
absolute differences in each 3x3 input window.

One input pixel is accepted and one 2x2 output quad is sent per clock. At 4K120
the stream carries 4 x 976 x 2160 x 120 = 1.012 Gpixel/s, which keeps 95.2% of
the cycles busy. The main figures are listed below.

=====================  ========================================================
Item                   Value
=====================  ========================================================
Top module             ``meltwater``, one flat hard macro in ASAP7
Clock                  ``clk``, 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C
Correction passes      ``PASSES`` = 3, fixed at 2 or 3 by the first synthesis
Stripe width           ``STRIPE_WIDTH`` = 976 columns, fixed
Throughput             one quad per accepted position beat
Latency                (``PASSES`` + 2) x 976 + D accepted beats (section 2.3)
Memories               eight ``fakeram_256x128``
Standard cells         about 50,300 (estimate, section 10)
=====================  ========================================================

The block is hardened as one flat level. No partition is planned, so no timing
across a hierarchy arises. Ports, beats, registers and status words are
specified in the Meltwater-IBP interface.

2 Data flow and pipeline
========================

2.1 Units
---------

The units are listed below in stream order with their modules. The correction
pass is instantiated ``PASSES`` times.

=================  =========================  =========================================================
Unit               Modules                    Function
=================  =========================  =========================================================
Input stream       ``mw_input_stream``        west port registers, beat decode
Control            ``mw_control``,            position counters, framing, advance enable, edge selects
                   ``mw_stage_position``
Configuration      ``mw_config``              command decoder, shadow, snapshot, status read
Input store        ``mw_input_store``         SRAMs 0 and 1, input rows and noise index rows
Interpolator       ``mw_interpolator``        4-tap half-phase filters, horizontal, vertical, diagonal
Noise estimator    ``mw_noise_estimator``,    3x3 differences, lower median, shift and clamp
                   ``mw_sort_network``
Correction pass    ``mw_correction_pass``,    residual, upsample, gain, add and clamp, SRAMs 2k and 2k+1
                   ``mw_pass_store``
Output stream      ``mw_output_stream``       final rounding, output range, quad packing, status beats,
                                              east port registers
Shared parts       ``mw_sram``,               SRAM macro wrapper, clock gate wrapper, advance-enabled
                   ``mw_clock_gate``,         delay line
                   ``mw_delay_line``
=================  =========================  =========================================================

2.2 Row schedule
----------------

The pipeline is a stall pipeline. Every stage advances only in a cycle in which
a position beat (pixel, start of frame or flush) is accepted. While input row t
enters, each unit works on a fixed earlier row, as listed below.

=====================  ===================  ==========================================================
Unit                   Row produced         Rows used
=====================  ===================  ==========================================================
Input store            stores row t         keeps input rows t-1 to t-4
Interpolator           y0 of row t-2        input rows t-3 to t
Noise estimator        index of row t-3     input rows t-4 to t-2
Pass k (1 to PASSES)   yk of row t-2-k      stored y(k-1) and residual of row t-2-k, live y(k-1) of row
                                            t-1-k from the unit before, input row t-1-k, index of row t-2-k
Output stream          quads of row         y\ :sub:`PASSES` of the last pass
                       t-2-PASSES
=====================  ===================  ==========================================================

Pass 1 takes the index of its row straight from the noise estimator. Passes 2
and 3 take theirs from the index rows t-4 and t-5 in the input store. Each pass
forms the residual of row t-1-k from the live estimate and the input, and keeps
both the residual and the live estimate for use one row later. The upsample is
co-sited, so a pass needs the residual of the next row and of the next column
only.

2.3 Latency
-----------

Latency is counted in accepted position beats, so idle cycles and
configuration beats do not change it. It is L = (``PASSES`` + 2) x 976 + D
beats, which is 4,880 + D for three passes. D is |D| beats, the RTL's fixed
column lookahead plus pipeline depth.

The quad of position p is presented on ``m_axis`` two cycles after the cycle in
which the beat of position p + L is accepted. The latency must not exceed
(``PASSES`` + 2) x 976 + 64 beats, so D is at most 64. The tail of a stripe is
pushed out by the head of the next one, and the tail of a stream by a flush
(Meltwater-IBP interface, section 2.3).

The testbench measures the latency of each quad as the number of position
beats accepted in cycles up to and including the cycle two before the quad
appears, less 1, less p. It must be equal to L for every quad.

3 Memories
==========

3.1 Memory map
--------------

Every SRAM is a ``fakeram_256x128`` (single port, 256 words of 128 bits, read
data valid only in the cycle after the read) behind ``mw_sram``. Column 975 of
every stored row is held in registers, so the SRAM rows cover columns 0 to 974
exactly. A five-column word g (g = 0 to 194) holds columns 5g to 5g+4 of two
stored rows as 12-bit fields, 120 of its 128 bits. A ten-column word m (m = 0 to
97) holds columns 10m to 10m+9, and word 97 holds columns 970 to 974 only.
The map for three passes is given below.

=======  ====================================  ==========================================
SRAM     Words 0 to 194, five-column words     Words 196 to 244, ten-column words
=======  ====================================  ==========================================
0        input rows t-1 and t-2                index rows t-4 and t-5, even m
1        input rows t-3 and t-4                index rows t-4 and t-5, odd m
2k       y(k-1) quad row, even output columns  residual row, even m
2k+1     y(k-1) quad row, odd output columns   residual row, odd m
=======  ====================================  ==========================================

Ten-column word m stands at address 196 + floor(m / 2) of the first SRAM of its
pair when m is even and of the second when m is odd. An index word holds the
5-bit indices of both rows (100 bits). A residual word holds ten 12-bit
residuals of one row (120 bits). An estimate word holds one output column of
each of five quads, from both output rows of the quad. Words 195 and 245 to
255 are not used.

With ``PASSES`` = 2 this map would need six SRAMs. The two-pass derivative
of release 1.3 fits in five, because no residual row is stored and each pass
recomputes the older residual from its stored estimate and one more input
row. Its map is derived in section 13.2.

3.2 Access schedule
-------------------

The input store is a two-stage cascade. At group g, word g of SRAM 0 (rows t-1
and t-2) and word g of SRAM 1 (rows t-3 and t-4) are read at the first beat of
the group. At the second beat of the next group the words are rewritten with
the rows shifted by one, SRAM 0 with rows t and t-1 and SRAM 1 with rows t-2
and t-3. The index words cascade in the same way. Both rows t-4 and t-5 are
read, and the word is rewritten with rows t-3 and t-4. Each pass store reads
its word of row t-2-k and rewrites it with row t-1-k, for estimates and
residuals alike. The one-column group of column 975 needs no SRAM access.

Each store counts its own columns. The input store counts the column of the
beat in the input register, and a pass store counts the column that the pass's
first stage takes at the coming advance. Within a row, group g holds columns
5g to 5g + 4, and phase p is column 5g + p. The accesses of each SRAM are
listed below.

==========================  ====================================  ========================================
Access                      Input store (SRAMs 0 and 1)           Pass store (SRAMs 2k and 2k + 1)
==========================  ====================================  ========================================
five-column word, read      word g in phase 0 of group g          word g + 1 in phase 4 of group g,
                                                                  word 0 at column 975
five-column word, write     word g - 1 in phase 1 of group g,     the same as the input store
                            word 194 in phase 1 of group 0
ten-column word m, read     phase 2 of group 2m - 1,              phase 2 of group 2m - 1,
                            word 0 in phase 2 of group 0          word 0 at column 973 of the row before
ten-column word m, write    the beat after its last column        phase 2 of the even group after
                            is collected (phase 3 or 4)           its last column is collected
==========================  ====================================  ========================================

The accesses of one SRAM never share a beat. Each SRAM is therefore read at
most once and written at most once in each five-column group, and a
ten-column word is read and written once in ten columns.

The following rules hold for every SRAM.

* Accesses are issued only in cycles with an accepted position beat.
* Every read stream has its own capture register. It is loaded in the cycle
  after the read, enabled by the read strobe delayed by one cycle, not by the
  advance enable.
* A column is taken one beat after the read at the earliest, and before the
  next read of the same stream. A column taken at the beat right after the
  read comes straight from the macro's output, which is valid in that cycle.
  An idle cycle therefore never replaces a word before it is used.
* Columns are carried from the capture registers through registers to their
  last reader, because pass 3 takes input row t-4 and index row t-5 up to D
  beats after the column entered, later than the word is rewritten.

The kit's behavioural model of the macro ORs a write into the old word. The
project simulates ``mw_sram`` with its own model, which overwrites the word and
drives X on the read data in every cycle that does not follow a read.

4 Number formats and arithmetic
===============================

4.1 Formats
-----------

All arithmetic is on integers. The formats are listed below.

===============  =================  ===============================================
Quantity         Format             Range
===============  =================  ===============================================
Input sample     unsigned 10.0      0 to 1023
Estimate         unsigned 10.2      0 to 4095 quarters
Residual         signed 10.2        -2047 to +2047 quarters, saturating
Filter tap       signed 1.8         -256 to +255
Gain             unsigned 0.8       0 to 255
Noise index      unsigned 5         0 to 31
Output sample    unsigned 10.0      0 to 1023
===============  =================  ===============================================

Rounding is half up, round(v, k) = floor((v + 2\ :sup:`k-1`) / 2\ :sup:`k`),
also for negative v (round(-3, 1) = -1). Sums and products are formed at full
width before rounding, and clamp(v) limits v to 0 to 4095. The order of
operations below is fixed, because the intermediate rounding depends on it.

4.2 Interpolator
----------------

The interpolator produces quad y0 of row r from input rows r-1 to r+2, with
rows and columns taken by the edge rules of section 5. For each column c, with
h\ :sub:`k` and v\ :sub:`k` the horizontal and vertical taps (k = 0 to 3):

* co-sited, 4 x(r, c)
* H = clamp(round(sum h\ :sub:`k` x(r, c-1+k), 6))
* V(c) = clamp(round(sum v\ :sub:`k` x(r-1+k, c), 6))
* DG = clamp(round(sum h\ :sub:`k` V(c-1+k), 8))

The quad is (co-sited, H, V, DG) at output positions (2r, 2c), (2r, 2c+1),
(2r+1, 2c) and (2r+1, 2c+1). The diagonal phase is the horizontal filter of
the last four vertical results, so the interpolator needs 12 multipliers.

4.3 Noise estimator
-------------------

For row r and column c the estimator takes the eight values
\|x(r, c) - n\| over the neighbours n of the 3x3 window, by the edge rules. The
lower median is the 4th smallest of the eight, found by an odd-even merge
network of eight. The index is min(median >> noise_shift, 31). Shifting and
clamping keep the order of the values, so the RTL applies them to the eight
differences ahead of the network, which then compares 5-bit values, and the
index is the same.

4.4 Correction pass
-------------------

Pass k takes quad y(k-1) and forms the following for each column:

* e(r, c) = sat(4 x(r, c) - round(sum of the four samples of y(k-1)(r, c), 2)),
  saturated to -2047 to +2047
* u00 = e(r, c)
* u01 = round(e(r, c) + e(r, c+1), 1)
* u10 = round(e(r, c) + e(r+1, c), 1)
* u11 = round(e(r, c) + e(r, c+1) + e(r+1, c) + e(r+1, c+1), 2)
* y\ :sub:`k` = clamp(y(k-1)(r, c) + round(u x g, 8)) for each of the four
  samples, with g = gains\ :sub:`k`\ [index(r, c)]

u00, u01, u10 and u11 go to the co-sited, horizontal, vertical and diagonal
samples. Column c+1 and row r+1 are taken by the edge rules. Each pass needs four
12 x 8 multipliers.

4.5 Output
----------

Each lane is first rounded and saturated, y = min(round(x, 2), 1023) with x
the 12-bit estimate y\ :sub:`PASSES`. From release 1.2 it is then clamped to
the output range, lo where y < lo, hi where y > hi and y otherwise, and
zero-extended to 16 bits. The bounds lo and hi are those of the Meltwater-IBP
interface, section 4.2. With the reset values (0 and 1023) every quad equals
that of release 1.1.

The RTL compares x itself, not y, so that both comparisons run beside the
rounding adder and the clamp adds only one select level to the output
rounding stage. The following hold for every x from 0 to 4095.

* y < lo exactly when x < 4 lo - 2.
* y > hi exactly when x >= 4 hi + 2.

Both thresholds are even, so bit 0 of x takes no part and the comparisons
are made on x[11:1] against 2 lo - 1 and 2 hi + 1. They are formed when the
output stage loads its active copy (section 6). The upper one is hi with a 1
appended and needs no register. The lower one is held in an 11-bit register
as lo - 1 with a 1 appended, and is set to 0 for lo = 0, where 4 lo - 2 is -2.
A plain 12-bit threshold would wrap there to 4094 and send every sample below
4094 to 0. The lower comparison takes priority, which gives the outcome of
crossed bounds (lo above hi) in the interface.

The next output word of release 1.1 (the rounded quad on an advance, the
status word on a read, the held word otherwise) is kept as a net of its own.
The range and the reads of 0x00D and 0x00E take over from it in one select
ahead of the data register. The ECO of release 1.2 (section 12) finds this net
in the routed 1.1 design, so the change adds that select and no copy of the
status read logic.

5 Edge rules
============

Rows are replicated at the top and bottom of each stripe, which are also the
top and bottom of the frame. The rules are listed below, with h the stripe
height and r the row within the stripe.

======================  =====================================================
Row                     Neighbours
======================  =====================================================
r = 0                   row r-1 is row r
r = h-2                 row r+2 is row r+1
r = h-1                 rows r+1 and r+2 are row r
flush row               every row above and below is the row itself
any other frame row     the rows before and after it in input order
======================  =====================================================

A frame row whose frame was cut short takes the rows that follow it in input
order as its rows below, whatever they are (Meltwater-IBP interface,
section 5). In a cut frame, row h-2 still takes row r+1 as row r+2.

Columns are clamped into segments. Each stripe ends at columns 0 and 975, and
the first and last stripes of a frame have one more boundary at the frame
edge. Frame column 0 is stripe column 8 of the first stripe, and frame column
3839 is stripe column 967 of the last stripe. The segments are listed below.

===================================  ==========================================
Stripe                               Segments (stripe columns)
===================================  ==========================================
first of the frame                   0 to 7, 8 to 975
last of the frame                    0 to 967, 968 to 975
first and last (one stripe a frame)  0 to 7, 8 to 967, 968 to 975
any other stripe, flush row          0 to 975
===================================  ==========================================

Every tap (c-1 to c+2 of the interpolator, c-1 and c+1 of the noise
estimator, c+1 of the passes) is clamped into the segment that holds the
centre column c. Frame edges therefore replicate like stripe edges. The outer
eight columns of the first and last stripes form segments of their own, and
the writer discards their quads.

6 Configuration, status and mode changes
========================================

Configuration commands write shadow registers (Meltwater-IBP interface,
section 4). At each start-of-frame beat at column 0 the shadow is copied to the
frame snapshot, and the framing counters take the stripe height and stripe
count of that frame from it. A pixel row that starts a frame while none is in
progress does not copy the shadow, and the snapshot stays.

Each stage keeps an active copy of the fields it uses. It loads the copy from
the snapshot when the first row of a frame reaches it, which is the start of
input row (first row of the frame + offset). The offsets are listed below.

=====================  ==============
Stage                  Row offset
=====================  ==============
Interpolator           2
Noise estimator        3
Pass k                 2 + k
Output stream          ``PASSES`` + 2
=====================  ==============

Every row of a frame is processed with one configuration, even while the
previous frame is still in the later passes. A write before a start-of-frame
beat applies to that frame, and a write after it applies to the next frame
that starts with a start-of-frame beat. If a start of frame cuts a frame short
after j rows, with j at most ``PASSES`` + 2, the stages whose offset is j or
more use the new frame's snapshot for the old frame's rows as well. Edge
rules and column segments follow the height and stripe count of the row's
own frame, also after a cut.

The output stream's active copy is new in release 1.2. It holds the output
bounds and the lower threshold of section 4.5, and loads when a row
descriptor flagged as a frame's first row reaches the output stage. The
bounds therefore change at the output, not at the input's start-of-frame
beat. Those of frame k apply from the first quad of frame k, and a quad of
frame k-1 that leaves after frame k's start-of-frame beat keeps the bounds of
frame k-1. The rule for a frame cut short holds for the output stream with
its offset of ``PASSES`` + 2.

A read command answers with a status beat that holds the shadow value, the
pointer, the sticky flags and the frame count. Reads see the shadow, not the
snapshot or the active copies. A configuration beat does not advance the
pipeline, so its status beat takes the output slot that no quad uses.

The block has two modes. In the functional mode ``scan_en`` is 0 and ``clk``
runs at 941 ps. In the scan shift mode ``scan_en`` is 1 and ``clk`` runs at
5 ns. Shifting overwrites every register, so functional use after a scan test
starts with a reset.

7 Clock, reset and test
=======================

7.1 Clock
---------

There is one clock, ``clk``, and no generated clock. It enters at the middle
of the south edge. The registers are clocked through one tree, and the eight
SRAM clock pins through a branch of their own from the port, which runs
ahead of the register tree (section 9.1).

Every register group that loads on a common enable is clocked through
``mw_clock_gate``, so no flip-flop has an enable multiplexer in front of its
D pin. A gate drives at most 64 flip-flops of one unit. Its enable is the
group's load enable, or that enable or the local reset where the group holds
reset state, so that a reset loads through the gate. Its test enable is
``scan_en``. Every enable comes from a register through at most a few gates,
because a gate's clock pin is earlier than its leaf registers. The groups
are listed below with their gates in releases 1.1 and 1.2.

==========================================  ====================================  =====  =====
Group                                       Enable                                1.1    1.2
==========================================  ====================================  =====  =====
Pipeline and delay-line registers,          advance, or reset for counters        87     87
position counters, row descriptors
Word staging of the input store and the     advance and the word's slot           60     60
pass stores (one gate per slot)
Capture registers of the SRAM reads         read strobe delayed one cycle         32     32
Shadow configuration words, pointer         decoded write, or reset               108    110
Frame snapshot, active configuration        snapshot copy or row load, or reset   30     32
copies, noise shift
Frame count                                 start of frame, or reset              1      1
Total                                                                             318    322
==========================================  ====================================  =====  =====

The four gates of release 1.2 serve the output bounds. The shadow words lo
and hi have a gate each. The bounds snapshot (``u_bounds_gate``) loads with
the snapshot copy, and the output stream's active copy (``u_range_gate``)
loads with the row load of a frame's first row at the output stage.

A delay line is grouped by slice of bits, so that consecutive stages of one
bit share a gate and each stage-to-stage link stays on one gated branch. The
capture registers never wait for advance, because the macro's read data is
valid only in the cycle after the read, which can carry an idle or
configuration beat. The reset tree, the advance copies, the delayed read
strobes, the input stream's handshake and beat registers, the sticky flags
and the output stream's data and sideband registers stay on the free clock.
The output registers carry status beats, which leave in cycles without an
advance.

The advance enable reaches the gate enables and the remaining data selects.
It is driven from eight replicated registers, and no register output drives
more than 32 loads after placement. The write-data select of each store's
SRAM pair (240 pins) comes from a register of its own, decoded one advance
ahead.

7.2 Reset
---------

``rst_n`` is synchronous and active low. It is sampled at the south edge by
the first register of a reset tree and distributed through registers. There is
one reset domain, so a reset always resets the whole block.

Reset clears the valid and control state, the counters, the configuration
(shadow, snapshot and active copies, to the reset values in the Meltwater-IBP
interface, section 4.2), the sticky flags, the frame count, the pointer and
the output sideband (``m_axis_tvalid``, ``m_axis_tuser`` and
``m_axis_tlast``). Datapath registers, capture registers and SRAM contents are
not reset. ``m_axis_tvalid`` is also cleared from ``rst_n`` as it is sampled
and from the first register of the tree, so that it is low from the edge that
first samples ``rst_n`` low, as an AXI4-Stream master in reset must be (AMBA 4
AXI4-Stream Protocol, section 2.7.2), and the rest of the sideband follows with
the output stage's register of the tree. After reset no
frame is in progress and the position counter is at column 0. Configuration
must be sent again after every reset.

``s_axis_tready`` is cleared from the first register of the reset tree, so it
is low in every cycle in which any stage is in reset. The cycle counts are
listed below. Cycle n begins at rising edge n, and edge a is the first at which
``rst_n`` is sampled low, edge b the first after it at which it is sampled
high.

=========================================  ==============================================
Event                                      Rule
=========================================  ==============================================
minimum reset                              ``rst_n`` sampled low at b - a >= |RESET_MIN| edges
last beat accepted before the reset        at edge a, if ``s_axis_tvalid`` was high
``s_axis_tready`` low                      from cycle a
``s_axis_tready`` high again               from cycle b + |READY_CYCLES|
last beat on ``m_axis`` before the reset   in cycle a - 1
``m_axis_tvalid`` low                      from cycle a to cycle b + 1, and on until a beat
                                           accepted after the reset reaches the output
beats due from cycle a on                  lost: none is presented after the reset
=========================================  ==============================================

The outcome for traffic in flight is given in the Meltwater-IBP interface,
section 5.

7.3 Scan
--------

Full scan uses ``SDFH*`` flip-flops, with the synchronous reset logic in the D
path. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with about
1,160 flip-flops each. They are stitched by location after the first global
placement and cut again after the clock tree, so that consecutive flip-flops
share the net on their clock pins where they can. ``scan_out`` is 0 in the
RTL. The chains shift at 200 MHz
(5 ns) with ``scan_en`` high, which also enables every clock gate. ``scan_en``
is driven through a buffer tree.

8 Floorplan
===========

8.1 Outline
-----------

The outline is 1.5:1, wider than tall, and sized for a utilization of 55%
(standard cells, taps and macros over the core). The cell area is that of the
first synthesis with each flip-flop counted at the size of its scan version.
At the estimate of 6,800 um\ :sup:`2` of cells and 11,240 um\ :sup:`2` of SRAM
(8 x 16.72 x 84.0 um) the core is about 222 x 148 um. The floorplan step
recomputes these numbers from the netlist and prints the die, the core and the
utilization. For the synthesis of section 10 it gave a die of 225.99 x 150.66
um and a core of 221.67 x 146.34 um at 55.1% (run place-1). That outline
was frozen with the RTL (section 11.1): the die is 225.99 x 150.66 um and
the core 221.67 x 146.34 um, and the floorplan step takes them from its
settings while it still prints the outline that the netlist alone would
give.

8.2 SRAM row
------------

The eight SRAMs stand in one row along the north edge of the core, in stream
order from SRAM 0 in the west to SRAM 7 in the east. The keep-out (section
8.3) lies at mid-height. It reaches into the 84 um tall row while the die is
less than about 192 um tall (by about 20 um at the estimate), so the row is
split around it. Pass 1 is split across the keep-out, with SRAMs 0 to 2 to the
west and SRAMs 3 to 7 to the east.

An SRAM in R0 has its pins on the west side and one in MY on the east side. A
facing pair (MY then R0) shares one 14 um pin channel, and a single R0 SRAM has
an 8 um channel on its west side. The widths of the row are listed below, from
west to east, with w = 16.72 um the SRAM width and m the core margin
(2.16 um).

==========================================  ===================  =========
Element                                     Width                um
==========================================  ===================  =========
core margin                                 m                    2.16
SRAM 0 (MY), channel, SRAM 1 (R0)           2w + 14              47.44
channel, SRAM 2 (R0)                        w + 8                24.72
macro halo                                  2                    2.00
keep-out with its halo                      20                   20.00
channel, SRAM 3 (R0)                        w + 8                24.72
SRAM 4 (MY), channel, SRAM 5 (R0)           2w + 14              47.44
SRAM 6 (MY), channel, SRAM 7 (R0)           2w + 14              47.44
core margin                                 m                    2.16
==========================================  ===================  =========

With the keep-out centred at 0.4 W of a die of width W, the row fits when both
of the following hold.

* West part, m + 3w + 22 + 2 <= 0.4 W - 10, which gives W >= 215.8 um.
* East part, 10 + 5w + 36 + m <= 0.6 W, which gives W >= 219.6 um.

At the estimate the die is about 226 um wide, the core and two margins, which
is about 7 um more than the east part needs. At the die of section 8.1 the
spare width falls beside the keep-out, 6.1 um west of it and 3.8 um east of it. The floorplan step prints the
least width from the netlist and widens the die if the row does not fit.

The logic lies in the band south of the row, in stream order, with each pass
below its SRAMs, and the data flow passes south of the keep-out. The capture
registers and the hold buffers of the SRAM inputs are placed just south of the
row, within about 40 um of the read-data pins in the lowest 37 um of each
macro. Rows in the pin channels are too short for the stock tap step, so they
get taps placed by script or hold no rows and carry routing only.

8.3 Keep-out
------------

The top level places its process and voltage monitor in a 16 x 16 um keep-out
centred 0.4 W from the west edge and at mid-height. With its 2 um halo the
keep-out is a 20 x 20 um hard placement blockage and a routing blockage on M1
to M4, and the M1 and M2 rails are cut there.

8.4 Layers, power grid and pins
-------------------------------

Signal routing uses M1 to M7. The power grid has rails on M1 and M2, straps on
M5 and M6, and M8 and M9 over the whole block, with the supply pins on M9. The
SRAMs' M4 supply pins are reached by M5 straps over each macro. The static IR
drop must stay within 3% of the supply on each rail, with each SRAM taken as
1.5 mW. The signal pins are placed by edge, as listed below.

=======  ==========================================================  =====
Edge     Pins                                                        Count
=======  ==========================================================  =====
West     ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,       21
         ``s_axis_tvalid``, ``s_axis_tready``
East     ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,       68
         ``m_axis_tvalid``
South    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``  19
=======  ==========================================================  =====

9 Timing budget
===============

The functional clock has a setup uncertainty of 30 ps and a hold uncertainty
of 8 ps. Setup is checked at SS and hold at SS and FF. The budgets are listed
below.

=========================================  ============================  ======
Path                                       Derivation                    ps
=========================================  ============================  ======
input port to first register               941 - 330 - 30                581
last register to output port               941 - 420 - 30                491
register to register                       941 - 30                      911
SRAM clock to output, counted              218 x 1.1                     240
SRAM read data to capture register         941 - 240 - 30                671
=========================================  ============================  ======

Every stream port is registered next to its pin. The SRAM model is typical
only, so its timing is derated by 10%, and every figure that rests on it is an
estimate. Its 50 ps hold (55 ps derated) exceeds a scan flip-flop's clock to
output at FF by about 33 ps on each of the 1,104 macro inputs. The SRAM clock
pins are therefore clocked earlier than the registers that launch their inputs,
which spends the setup slack of the macro inputs instead of hold buffers
(section 9.1).

The latency is fixed, so no stage can be added to a multiplier, an adder tree
or a word-staging path. Work is rebalanced between the existing stages, and
the worst path of every arithmetic stage must use at least 60% of the period
(565 ps) at SS. SLVT cells may make up at most 32% of the cells, and LVT
cells are not limited.

9.1 SRAM clock lead
-------------------

Each SRAM clock pin is clocked ahead of the register mean. At FF the aim is
the negated worst hold slack of the SRAM inputs without hold cells, which
holds the macro's hold and the 8 ps uncertainty, plus the 12 ps hold margin
of section 9.2. Release 1.0's worst input, -44.7 ps, gives 57 ps; it was
timed against the macro's underated 50 ps, which the constraints kept until
release 1.7 derated the checks to 55 ps (section 17.2). At SS the same branch is longer by the measured ratio of the SRAM
lead between the corners, 1.95 in layout flow-6, and by the spread of the
pins, which gives about 110 ps. The aim and the window that every pin must
lie in are listed below, in ps against the register mean.

======  =====  ==========  ===========
Corner  Aim    Late bound  Early bound
======  =====  ==========  ===========
FF      -57    -40         -70
SS      -110   -80         -135
======  =====  ==========  ===========

The late bound at FF is where the SRAM inputs need hold cells again. With
the pins at -31 to -43 ps they took 1,201 hold cells (flow-2), and at -44 to
-57 ps they took 20 (flow-6). The early bound at FF is where the read data
misses hold at the capture registers, whose gates hang on the register tree.
At -73 to -86 ps those took 2,074 hold cells (flow-3). The SS bounds are the
FF bounds times 1.95, rounded to 5 ps. At the early SS bound the register to
SRAM input class keeps about 100 ps of its 138.8 ps setup slack without hold
cells in flow-6, more than the 40 ps it must keep.

The lead is built by the SRAM branch from the port and by a ``BUFx4`` and,
from release 1.7, two ``BUFx2`` ahead of the register tree's root (one
``BUFx2`` before, section 17.3). The clock figures check fails when an SRAM pin
lies outside the window at either corner.

9.2 Hold repair and hold cells
------------------------------

Hold is repaired once, on the parasitics of the global route, to 12 ps above
the 8 ps uncertainty, and the ECO on the routed database mends every end
below 10 ps at FF. The placement estimate of the tree stage put the SRAM
clock pins 20 to 35 ps late at FF, and a repair on it padded SRAM inputs
that met. The margin stays at 12 ps because release 1.0 lost 3.4 ps from the
repair target to sign-off at its worst end and the clock gates add unshared
clock path under the 5% derate. The budget of hold cells in the final layout
is listed below by the class of the endpoints that a chain of hold cells
serves.

======================  ======  ==============================================
Class                   Budget  Reason
======================  ======  ==============================================
SRAM input              300     the window leaves a few ps on the worst inputs
scan input (SI)         600     about 400 chain hops cross two gated branches
D pin                   1,000   read data into the capture registers, which
                                run behind the SRAM pins
mixed                   100     chains that serve more than one class
Total                   2,000
======================  ======  ==============================================

The ECO also mends setup below 60 ps at SS. With 45 ps it left the
interpolator's across adder at +31.3 ps, under the release's 40 ps target
(flow-10).

9.3 Output rounding stage with the range clamp
----------------------------------------------

The clamp of release 1.2 (section 4.5) adds one select level to the output
rounding stage, whose worst path used 762.5 ps of the period on the final
layout of release 1.0 (run share-1). The room left for the clamp under the
release's setup target of +40 ps at SS is derived below.

===============================================  ===========
Item                                             ps
===============================================  ===========
Period                                           941
Setup uncertainty                                -30
Setup target                                     -40
Output rounding stage without the clamp          -762.5
Room for the clamp                               108.5
Select of the bound or the rounded sample        about 30
Decode of the select from the two comparisons    about 25
Late launch of the active bounds                 about 8
Left                                             about 45.5
===============================================  ===========

The late launch stays near 8 ps only where the gate of the active copy taps
the clock tree at the right net. A gate hung on a leaf net of about 44 sinks
launches the bounds about 45 ps late at SS, which leaves about 8.5 ps. Each
gate of release 1.2 therefore taps the tree at the net whose arrival puts its
flip-flops inside the register spread, as near the mean as the nets allow,
at SS and at FF. On the final layout of release 1.1 the register mean is
266.9 ps at SS and 154.0 ps at FF, with a spread of 21.3 and 17.5 ps
(Meltwater-IBP integration notes, section 1).

10 Cell budget
==============

The estimate below is for three passes, with flip-flops counted among the
cells. The first synthesis replaced it (section 10.1).

The planned ceiling of the sign-off limits is 100,000 cells. It is set at
twice the estimate because synthesis settings alone move the count by half,
and the sign-off size check bars a synthesized netlist above 1.5 times the
ceiling. It is not the estimate, so the placed count is compared with the
estimate of about 50,000 cells in the project's table of results.

============================================  ===========  ========
Unit                                          Flip-flops   Cells
============================================  ===========  ========
Input stream and control                      600          2,500
Configuration (shadow, snapshot, active)      2,700        5,000
Input store staging                           450          1,500
Interpolator                                  700          6,000
Noise estimator                               700          3,000
Correction pass, each of 3                    1,300        6,500
Output stream                                 100          300
Row store delays (section 3.2)                1,100        1,500
Scan, clock gates, hold and repair buffers                 11,000
Total                                         10,250       50,300
============================================  ===========  ========

10.1 First synthesis
--------------------

The first synthesis of the full RTL gave 39,888 cells and 8,981 flip-flops
with three passes, and the same RTL with two passes (six SRAMs) gave 30,250
cells. Three passes lie nearer 50,000 cells, which also counts scan, the clock
tree and hold buffers, so ``PASSES`` is 3. After the stage balance of the
arithmetic, the synthesis of the layout's run place-1 has 39,113 cells and
9,275 flip-flops, 13 of the cells clock gates.

10.2 Release 1.1
----------------

Release 1.1 removes the enable multiplexers from the D pins and most of the
hold cells. The counts of its synthesis and final layout are listed below
beside those of release 1.0, without taps, fill and the eight SRAMs.

===========================  ===========  ===========
Kind                         Release 1.0  Release 1.1
===========================  ===========  ===========
Synthesized cells            39,587       28,015
Flip-flops                   9,275        9,279
Clock gates                  13           318
AO32 gates in the layout     8,176        1,226
Hold cells in the layout     5,617        1,640
Clock buffers                370          647
Cells in the final layout    47,829       32,789
===========================  ===========  ===========

The four added flip-flops are the write-data selects of the four stores.

11 Verification
===============

The reference model in ``model/`` is bit-exact, and it and this specification
must agree. The self-checking testbench is written from the specification by
someone other than the RTL's author. It compares every quad, status beat and
flag with the model, checks the latency of every quad (section 2.3), checks
``s_axis_tready`` in and around every reset, and fails on any missing or extra
beat and on a time-out. Every run ends with a full flush, so that the last
frame is checked. The runs are selected by the plusarg ``test`` and listed
below.

================  ==================================================================
Run               Coverage
================  ==================================================================
test=workload     sustained full-width frames with ``s_axis_tvalid`` held high,
                  the throughput and latency figures, activity for power
test=idle         random idle cycles (about 5%, plusarg ``idle_pct``) and read
                  commands inside rows
test=edges        segment, stripe and frame edges, one to three stripes a frame,
                  extreme taps
test=config       every register written and read back, a write and a read in
                  one packet, reads beside quads, changes just before and after a
                  start of frame
test=reset        resets of minimum length alone and in mid-traffic, reset values,
                  an access in the first cycle after each reset, random start state
test=malformed    misplaced TLAST, start-of-frame and flush beats, a missing start,
                  refused writes
test=short        frames cut short, a short flush
test=row_end      idle cycles at each of the last six beats of a row and at the ends
                  of column groups
test=read_stall   an idle cycle or a configuration beat after every beat of a
                  frame and its flush, so after every read of every store
test=range        output bounds read at their reset values and after writes with
                  bits 11:10 set, the refused 0x00F, bounds changed in mid-frame,
                  crossed bounds, lo of 0 and 1 on estimates of 0 to 6 quarters
test=range_short  bounds of frames cut short after 1 to ``PASSES`` + 3 rows and of
                  frames of one to three rows, a reset in a bounded frame, a frame
                  started by a pixel row
================  ==================================================================

The runs test=range and test=range_short are new in release 1.2. Of the
cases of release 1.1 only test=malformed changes. It wrote 0x00D and expected
a refusal, so its check of a refused address moves to 0x00F, and its
expectation is generated again from the patched model. The other cases of
release 1.1 run with the reset bounds and expect the quads of release 1.1.

The workload run prints ``FIGURE quad_rate_pct``, the output quads per cycle
in percent over a window of sustained input taken after the pipeline has
filled and before the flush, and ``FIGURE latency_margin_beats``, which is
(``PASSES`` + 2) x 976 + 64 - L. The quad rate must be at least 99.9% and the
latency margin at least 0 beats.

The project's own checks are listed below. Each was seen to fail once on a
bad input, and a check that cannot run fails.

==========================  ====================================================  ==========================
Check                       Rule                                                  Layout
==========================  ====================================================  ==========================
Scan shift simulation       every bit of a random pattern leaves each of the      placed and final netlist
                            eight chains in order
Four-state reset            no control output unknown after a reset of the        RTL
                            minimum length
Test enable                 every configuration word, the pointer and the         RTL
                            frame count load through their opened gates at one
                            edge with ``scan_en`` high, and read back as
                            predicted
Floorplan and scan targets  utilization, outline, keep-out (no cells, no signal   placed and final DEF
                            routing below M5, halo), pin edges, clock pin, SRAM
                            row and orientation, chains, scan enable, routing
                            layers
SLVT share                  at most 32% of the standard cells                     placed and final DEF
Register fanout             no register output drives more than 32 loads          placed and final DEF
Stage share                 every arithmetic stage's worst path uses at least     placed design and final
                            60% of the period                                     layout with extraction, SS
SRAM clock window           every SRAM clock pin inside the window of section     final layout with
                            9.1 at SS and at FF                                   extraction
Latency                     the workload run's latency equals L (section 2.3)     RTL
SRAM access order           no unused word accessed, no word read or written      RTL, every bench run
                            twice in a row (section 3.2)
Mutant 95 proof             the surviving mutant of the pass 3 store equals the   RTL, pass 3 store
                            RTL at the store's ports and macro pins
Mutant 12 proof             with the noise shift's reset value changed, every     RTL, golden and mutant
                            register that the index path reads is equal, and
                            the index path reaches nothing else
ECO taps (release 1.2)      every flip-flop that the ECO adds lies inside the     ECO layout with
                            register spread of release 1.1 at SS and at FF        extraction
ECO equivalence             the ECO netlist equals the patched RTL                ECO final netlist
(release 1.2)
==========================  ====================================================  ==========================

Gate-level simulation uses the project's SRAM model (section 3.2). Mutants
are run from the first landing whose testbench passes, and coverage of lines
and branches (at least 90%) is collected by the sign-off command in every CI
run.

11.1 RTL freeze
---------------

The RTL was frozen at commit d6d4c18 together with the outline of section
8.1. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is recorded with it. The changes are listed
below.

=======  ===========================================  ==========================================
Release  Change                                       Reason
=======  ===========================================  ==========================================
1.1      clock gates on every register group, in      the hold cells by class of release 1.0
         place of the enable gates (section 7.1);     (5,617, of which 3,826 on SRAM inputs and
         write-data selects of the SRAM pairs from    1,638 on scan inputs) and its sign-off
         registers                                    power report (13.2 mW in the flip-flops,
                                                      8,176 AO32 enable and reset gates)
1.2      output bounds at 0x00D and 0x00E with a      the programmable output range required
         clamp in the output stage (section 4.5),     of release 1.2, in the form set by
         as an ECO on the layout of release 1.1       findings R18 to R21 of the Meltwater-IBP
         (section 12)                                 design review, section 5
=======  ===========================================  ==========================================

The ports, the pin order, the latency and the outline of both releases are
those of release 1.0. Release 1.1 keeps the function of release 1.0. Release
1.2 changes it only through the two bounds, and with their reset values every
quad equals that of release 1.1.

12 Release 1.2
==============

Release 1.2 adds the output range of section 4.5 as a functional ECO on the
final layout of release 1.1.

12.1 Change
-----------

The registers that the change adds are listed below with their clock gates
(section 7.1).

===================================  ===============  ==========  ====================
Registers                            Unit             Flip-flops  Clock gates
===================================  ===============  ==========  ====================
shadow words lo and hi               Configuration    20          one for each word
snapshot of the bounds               Configuration    20          ``u_bounds_gate``
active lo, hi and lower threshold    Output stream    31          ``u_range_gate``
Total                                                 71          4
===================================  ===============  ==========  ====================

12.2 ECO method
---------------

Release 1.1 stays the frozen design. Its RTL, scripts and tests are
unchanged and are rebuilt by make. The change to the RTL, the reference
model and the cases is one patch, which make applies to a copy of the
sources in the build folder. The copy is synthesized by the synthesis script
of release 1.1.

A cone matcher compares the patched netlist with the final netlist of
release 1.1. Simulated signatures of every net propose pairs, and a pair is
taken only when it is proved equal, by structure, by all input values or by
a satisfiability check. Registers pair by name, where the name that synthesis
appends for the kind of cell may differ. The matcher finds the register,
clock gate and output ends that changed and copies their fan-in cones down
to proved nets of release 1.1. The cells of release 1.1 that then drive
nothing are listed and removed. It applies its plan to the old netlist and
compares every end again, and it fails if any end differs.

The ECO stages run on the final database of release 1.1 in the order below.

#. Fill is removed, because the filled database has no free site.
#. The plan of the cone matcher is applied, and the new flip-flops become
   scan flip-flops.
#. The new cells are placed with every cell of release 1.1 locked. A new
   cell that drives the D pin of a flip-flop of release 1.1 is placed beside
   it, and the others settle at the mean place of the cells they share nets
   with. Slew and load of the new nets are then repaired, with the cells of
   release 1.1 keeping their masters.
#. Each new clock gate taps the clock tree as section 9.3 gives.
#. The flip-flops of each new gate are linked into the scan chain of the
   nearest flip-flop of release 1.1, ahead of it.
#. The changed nets are routed incrementally.
#. Hold is repaired below 10 ps at FF and setup below 40 ps at SS, on
   extracted parasitics.
#. Fill is inserted again, and the DEF, netlist, parasitics, GDS and views
   are written.

Every added cell, the repair buffers included, carries the instance prefix
``eco1_``, because the names of repair buffers cannot be known ahead. The ECO
has a sign-off configuration of its own (``meltwater_eco1``) with the same
limits as release 1.1. Its frozen check compares the layout with the final
DEF of release 1.1 and keeps the placement, the clock tree, the pins, the pin
order and the outline. The cells with the prefix, the fill cells and the
removed cells, listed by name, are excepted.

12.3 Targets
------------

The targets of the ECO layout are listed below.

=============================================  ====================================================
Item                                           Target
=============================================  ====================================================
Cells of release 1.1 moved                     0
Cells removed                                  only from the replaced cones, fill aside
Cells added                                    at most 800, hold cells included
Setup at SS, sign-off                          at least +40 ps
Hold at FF, sign-off                           at least 0 ps
Output rounding stage with the clamp           within the setup target, and at least 60% of the
                                               period (section 9)
Hold cells                                     at most 2,000
Standard-cell area                             at most 6,480 um\ :sup:`2`
Logic power                                    at most 22.5 mW
Latency                                        4,903 beats
Throughput                                     100%
Outline, pin order, LEF                        unchanged
Locked limits, own checks, stage share rule    every one met
Sign-off                                       SIGNOFF PASS of both configurations, ``meltwater``
                                               and ``meltwater_eco1``
=============================================  ====================================================

13 Release 1.3, the two-pass derivative
=======================================

Release 1.3 adds a second product built from the same sources, with
``PASSES`` = 2 and five SRAMs, for a chip whose area budget cannot take the
three-pass block. Throughput is unchanged and the latency is 981 beats (one
stripe row and five beats) shorter. The three-pass block stays release 1.2. The derivative has its own
outline, floorplan, layout, sign-off configuration (``meltwater_two_pass``)
and hand-off views. Everything not given in this section is as for three
passes.

13.1 Sources
------------

Release 1.2 is an ECO on the rebuilt layout of release 1.1 and matches its
instance names, so the released RTL, testbench, cases, flow scripts and
settings are not edited. The derivative's changes to the RTL, the model, the
cases and the testbench are one patch, which make applies to a copy of the
release 1.2 sources (the release 1.1 sources with the release 1.2 patch
applied). The output range of release 1.2 is therefore part of the
derivative. Its layout settings and its pin placement are files of its own,
which make puts in place of the release's in the copy. The parts of the
derivative are listed below.

======================================  ================================================
Item                                    Derivative
======================================  ================================================
Top module, ports, clock, modes, scan   as release 1.2, ``PASSES`` = 2 by default
Memories                                five ``fakeram_256x128``
Cases                                   written by the model at ``PASSES`` = 2 into the
                                        copy
Testbench                               the release's, with a plusarg that names the
                                        folder of the cases
Sign-off limits                         the derivative's own, with a ceiling of 86,000
                                        cells
======================================  ================================================

13.2 Memory map
---------------

While input row t enters, pass 1 corrects row t-3 and pass 2 row t-4. Pass k
forms the residual of row t-1-k from the live estimate and input row t-1-k,
as for three passes. The residual of row t-2-k is formed again from the
stored estimate quad of that row and input row t-2-k (section 13.4), so no
residual row is stored. The stores then hold the rows listed below, counted
in five-column words of 120 bits (section 3.1).

=====================================  =====================  =====
Row                                    Kept for               Words
=====================================  =====================  =====
input rows t-1 and t-2                 interpolator           195
input rows t-3 and t-4                 interpolator, noise    195
                                       estimator, pass 2
noise index row t-4                    pass 2                 49
y0 quad row t-3, even output columns   pass 1                 195
y0 quad row t-3, odd output columns    pass 1                 195
y1 quad row t-4, even output columns   pass 2                 195
y1 quad row t-4, odd output columns    pass 2                 195
Total                                                         1,219
=====================================  =====================  =====

The five SRAMs hold 1,280 words. Six streams of 195 words cannot each have an
SRAM, because no SRAM can take two. One stream, the odd columns of pass 2
(the split stream), is therefore split by column range over the spare words
of four SRAMs. The noise index row is kept in twenty-column words, which hold
the 5-bit indices of columns 20n to 20n + 19 (100 bits), and word 48 holds
columns 960 to 974. The map is listed below.

=====  =================================  =======================================  =====
SRAM   Words 0 to 194                     Words 196 and up                         Used
=====  =================================  =======================================  =====
0      input rows t-1 and t-2             split stream words 0 to 15 (196-211)     211
1      input rows t-3 and t-4             index row, words 0 to 48 (196-244)       244
2      pass 1, even output columns        split stream words 16 to 75 (196-255)    255
3      pass 1, odd output columns         split stream words 76 to 135 (196-255)   255
4      pass 2, even output columns        split stream words 136 to 194 (196-254)  254
=====  =================================  =======================================  =====

SRAMs 0 and 1 belong to the input store, SRAMs 2 and 3 to the store of pass
1 and SRAM 4 to the store of pass 2. The split stream is written and read by
the store of pass 2 through a second request port in front of each of the
four macros it uses. The words of the split stream near the ends of a row
lie in SRAMs 0 and 4, so that the split stream meets the store of pass 1
only in the middle of the row, where both passes have the same phase.

13.3 Access schedule
--------------------

Each store counts columns as in section 3.2. The take column of pass 2 is
that of pass 1 less 5 within a row, and the input store's column is pass 2's
take column plus 12. Within a row the input store's phase is therefore the
phase of pass 2 plus 2, and pass 1 has the same phase as pass 2. The
accesses of the split stream are listed below beside those of the release's
pass store.

==========================  =====================================  ====================================
Access                      Own streams (SRAMs 2, 3 and 4)         Split stream
==========================  =====================================  ====================================
read                        word g + 1 in phase 4 of group g,      word g + 1 in phase 2 of group g,
                            word 0 at column 975                   word 0 in phase 2 of group 194
write                       word g - 1 in phase 1 of group g,      word g - 1 in phase 0 of group g,
                            word 194 in phase 1 of group 0         word 194 at column 0, none at
                                                                   column 975
==========================  =====================================  ====================================

The index row is read and written by the input store. Word n is read in
phase 2 of group 4n + 1 (column 20n + 7) and written in phase 3 of group
4n + 5 (column 20n + 28), and word 48 in phase 3 of group 1 of the next row
(column 8). The accesses of every SRAM in the five beats of a group in the
middle of a row are listed below, by the phase of pass 2. The split stream
goes to the one SRAM that holds the word it reads or writes.

=====  =====  ===========  ===========  ===========  ===========  ===========
Pass   Input  SRAM 0       SRAM 1       SRAM 2       SRAM 3       SRAM 4
phase  phase
=====  =====  ===========  ===========  ===========  ===========  ===========
0      2      split write  index read   split write  split write  split write
1      3                   index write  pass 1       pass 1       pass 2
                                        write        write        write
2      4      split read                split read   split read   split read
3      0      input read   input read
4      1      input write  input write  pass 1 read  pass 1 read  pass 2 read
=====  =====  ===========  ===========  ===========  ===========  ===========

Each SRAM thus carries at most four accesses in a group, and two never share
a beat. The read of the split stream moves to the next SRAM two groups
before its write does. Its accesses by group are listed below.

============  ========================  =========================
Group         Read, word (SRAM)         Write, word (SRAM)
============  ========================  =========================
0             1 (0)                     194 (4)
1 to 14       2 to 15 (0)               0 to 13 (0)
15 and 16     16 and 17 (2)             14 and 15 (0)
17 to 74      18 to 75 (2)              16 to 73 (2)
75 and 76     76 and 77 (3)             74 and 75 (2)
77 to 134     78 to 135 (3)             76 to 133 (3)
135 and 136   136 and 137 (4)           134 and 135 (3)
137 to 193    138 to 194 (4)            136 to 192 (4)
194           0 (0)                     193 (4)
============  ========================  =========================

At the end of a row the offsets between the stores change, because a row of
976 columns is one column longer than a multiple of five. The beats from
column 969 of pass 2 to column 4 of the next row are listed below.

======  ======  ======  ==================================================
Pass 2  Pass 1  Input   Accesses
======  ======  ======  ==================================================
969     974     5       SRAMs 0 and 1 read input word 1, SRAM 4 reads
                        pass 2 word 194
970     975     6       SRAMs 0 and 1 write input word 0, SRAMs 2 and 3
                        read pass 1 word 0, SRAM 4 split write of word 193
971     0       7       SRAM 1 reads index word 0, SRAM 4 writes pass 2
                        word 193
972     1       8       SRAM 1 writes index word 48, SRAMs 2 and 3 write
                        pass 1 word 194, SRAM 0 split read of word 0
973     2       9       none
974     3       10      SRAMs 0 and 1 read input word 2
975     4       11      SRAMs 0 and 1 write input word 1, SRAMs 2 and 3
                        read pass 1 word 1, SRAM 4 reads pass 2 word 0
0       5       12      SRAM 4 split write of word 194
1       6       13      SRAMs 2 and 3 write pass 1 word 0, SRAM 4 writes
                        pass 2 word 194
2       7       14      SRAM 0 split read of word 1
3       8       15      SRAMs 0 and 1 read input word 3
4       9       16      SRAMs 0 and 1 write input word 2, SRAMs 2 and 3
                        read pass 1 word 2, SRAM 4 reads pass 2 word 1
======  ======  ======  ==================================================

The rules of section 3.2 hold for every SRAM. The split stream reads two
beats earlier than the release's stores, so the new word is captured before
the last two columns of the current word are taken, and slots 3 and 4 of the
current word are held in a register of its own at the reading advance. A
column is first taken three advances after its read, so the split stream
never takes a column straight from a macro's output. The split stream
writes in phase 0, in the beat whose advance fills slot 4, so slot 4 is
written straight from the quad input. Word 194 is written one beat later,
at column 0, because SRAM 4 is read by its own stream at column 975, so
column 974 is held in a register of its own. The requests of the split
stream (SRAM, address, write enable) are decoded one advance ahead into
registers.

13.4 Residual recompute
-----------------------

A residual sample needs only the estimate quad at its own position and the
input sample there. Pass k therefore forms the residual of row t-2-k as
e = sat(4 x - round(sum of the four samples, 2)), the formula of section
4.4, from its stored quad of row t-2-k and input row t-2-k. Pass 1 takes
input row t-3 and pass 2 input row t-4 from the input store, delayed by
registers to the column of the stored quad. The result is registered and
arrives one column after the stored quad, as the stored residual of three
passes did. It equals the stored residual bit for bit, because the stored
quad and the input row are those from which the residual of that row was
formed one row earlier.

13.5 Noise index path
---------------------

The noise estimator produces the index of row t-3 from input rows t-4 to t-2
(section 2.2). Pass 1 corrects row t-3 and takes that index live. Pass 2
corrects row t-4 and takes its index from the one stored index row, which
the input store writes with the live index one row earlier. With three
passes the store kept the index rows t-4 and t-5. A stored index row serves
only the pass one row behind the estimator, so a map with the estimator one
row later would need two stored rows.

13.6 Split stream select
------------------------

The read data of the split stream comes from SRAM 0, 2, 3 or 4, selected by
the range of the word read. The select is registered at the read from the
word number, a cycle before the read data arrives, so the path from the
macro's output to the capture register of the split stream holds one 4:1
select. The capture registers of the two streams in one SRAM are separate.
The second request port in front of each macro (``mw_shared_sram``)
selects the address, the write enable and the write data of the split
stream when it asks, and those of the macro's own store otherwise. The split stream's requests come from
registers of the store of pass 2 and the advance enable, and SRAM 0 lies at
the west end of the row, so those requests cross the block.

13.7 Latency
------------

D = 8 + 5 x ``PASSES`` beats, so D is 18
at two passes and L = 4 x 976 + 18 = 3,922 beats. The limit is 4 x 976 + 64
= 3,968 beats, and L is 981 beats shorter than for three passes.

13.8 Registers and status
-------------------------

The register map follows ``PASSES``. The differences from three passes are
listed in the Meltwater-IBP interface, section 6.

13.9 Cell budget
----------------

The plan estimated about 43,000 cells at layout for the derivative, the
estimate of section 10 less one pass with the two residual recomputes and
the split stream, and about 5,700 um\ :sup:`2` of cells. The derivative's
limits set a ceiling of 86,000 cells. Its first synthesis and layout (run
tp-1) gave the counts listed below beside release 1.2, without taps, fill
and SRAMs.

===========================  ===========  ===========
Kind                         Release 1.2  Derivative
===========================  ===========  ===========
Synthesized cells            28,361       21,055
Flip-flops                   9,350        6,098
Clock gates                  322          214
Cells in the final layout    33,218       24,266
===========================  ===========  ===========

The placed design holds 22,813 cells, and the final layout 4,191.8
um\ :sup:`2` of standard cells. The estimate of section 10 counted about
11,000 scan, clock and hold cells for three passes, and the recovery of
release 1.1 removed most of them, so the derivative lies well below the
plan's 43,000 cells and 5,700 um\ :sup:`2`.

13.10 Floorplan and clock
-------------------------

The outline follows the rule of section 8.1 (55% utilization at 1.5:1) from
the derivative's first synthesis, and is frozen with its RTL. The five SRAMs
need 7,022 um\ :sup:`2`. The keep-out stays at 0.4 W and mid-height and splits
the SRAM row: SRAMs 0 and 1, a facing pair, stand west of it, and SRAMs 2 to
4, a facing pair and a single, east of it. The logic band south of the row is
lower than that of three passes, so logic also fills the spare width of the
row beside the SRAM groups. The pins keep their edges (section 8.4), with the
output pins on the east edge below the row.

The SRAM clock pins are clocked from a branch of their own ahead of the
register tree, as in section 9.1, with the same window.

Hold is repaired as in section 9.2, with the same 12 ps margin. The budget
of hold cells in the final layout is that of section 9.2 scaled by the
derivative's flip-flops against those of three passes, 6,098 of 9,350
(0.652), rounded to the nearest cell, by the same classes.

======================  ============  ==========
Class                   Three passes  Derivative
======================  ============  ==========
SRAM input              300           196
scan input (SI)         600           391
D pin                   1,000         652
mixed                   100           65
Total                   2,000         1,304
======================  ============  ==========

13.11 Verification
------------------

The derivative's cases are written by the model at two passes into its
copy. Every case of release 1.2 runs at two passes, and the new cases are
second parts of the runs that share their subject, because sign-off takes
at most twelve runs. The parts that the derivative adds are listed below.

================  ==========================================================
Run               Part added for the derivative
================  ==========================================================
test=index_rows   noise that changes from row to row, with a distinct gain
                  for each index in every table (R22)
test=row_end      stalls and idle cycles in the groups at each boundary of
                  the split stream (columns 80, 380 and 680) and at the row
                  ends, and the idle pattern of the second seed of test=idle
test=read_stall   a stall after every position beat, so after every read of
                  all five SRAMs
test=short        frames cut short after 1 to 5 rows
test=reset        a reset in mid-stream with a pixel or a read command held
                  in the first cycle after it
test=config       every field written between pixel beats and read back,
                  taking effect at the next frame
test=range        frames with their own bounds, crossed bounds among them
================  ==========================================================

The SRAM order check runs with a monitor in each of the five SRAMs. The
words of the split stream count as used up to word 211 of SRAM 0, 255 of
SRAMs 2 and 3 and 254 of SRAM 4. It catches a planted fault that sends
word 16 of the split stream to SRAM 0, which the bench cannot see,
because the word is read back from where it was written. The test enable
check reads back the 78 words of two passes, the latency check expects
3,922 beats, and the stage share check measures the stages of two passes.

13.12 RTL freeze
----------------

The derivative's RTL was frozen at commit 957389c together with its outline.
For the first synthesis the floorplan step printed 3,862.3 um\ :sup:`2` of
cells (flip-flops as scan twins) and 7,022.4 um\ :sup:`2` of SRAM, and a
netlist outline of 178.20 x 118.80 um at 55.1% with taps. The die is
178.20 x 118.80 um (21,170 um\ :sup:`2`) and the core 173.88 x 114.48 um,
and the floorplan step takes them from the derivative's settings. The logic
band south of the SRAM row is then 28.5 um tall, and the 68 output pins
stand 0.384 um apart in 25.7 um of the east edge. A later change to the
derivative's RTL needs a reason, as in section 11.1. The changes are listed
below.

=========================================  ==========================================
Change                                     Reason
=========================================  ==========================================
the second request port of SRAMs 0, 2, 3   a read of the change found the same merge
and 4 moved into a wrapper of its own,     of the two requesters written four times;
``mw_shared_sram`` (the macros become      the netlist has the same cells and the
``...u_sram.u_macro``)                     layout the same figures (run tp-4)
=========================================  ==========================================

14 Release 1.4: spare cells
===========================

Release 1.4 is release 1.2 with spare cells placed across its logic, so
that later changes of function can be made in metal only. It is a revision
of all layers. The function, ports, pin order, outline, LEF and latency are
those of release 1.2, and every placed cell of release 1.2 keeps its place
and master. A metal-only change that uses the spares is a release of its
own. The two-pass derivative gets no spares.

14.1 Method
-----------

The revision is a scripted stage on the final database of release 1.2,
which make rebuilds from committed files, in the manner of the ECO of
section 12.2. The stages run in the order below.

#. Fill is removed, and every cell of release 1.2 is locked.
#. The spare groups are placed into free sites around their grid points
   (section 14.3), and their inputs are tied within the group.
#. Each spare clock gate taps the free register tree (section 14.4).
#. The changed nets are routed incrementally.
#. What the new wiring breaks is repaired with added cells only (section
   14.6).
#. Fill is inserted again, and the DEF, netlist, parasitics, GDS and views
   are written.

The revision changes no RTL, so the freeze of section 11.1 stands, and
synthesis and the reference of the equivalence check stay those of release
1.2. The revision has a sign-off configuration of its own
(``meltwater_spares``) with the same limits as release 1.2. Its frozen check
compares the layout with the final DEF of release 1.2 and keeps the
placement, the logic, the clock tree, the pins, the pin order and the
outline, with the prefix ``spare_`` excepted. The prefix also covers the
repair cells (``spare_fix_*``). Fill has no entry, because the frozen check
leaves fill out and refuses an except entry that matches no change.

14.2 Spare groups
-----------------

A group can make, by wiring alone, one register bit with a load enable and
a synchronous clear, its decode from up to four signals, a compare or
parity bit and a two-to-one select. Its 17 cells are listed below.

============  ===========  =====================================================
Cell          Master       Use
============  ===========  =====================================================
ff0, ff1      SDFHx1       register bits, scan flip-flops like the design's
                           registers (section 7.3)
gate          ICGx1        load enable of ff0 and ff1, the cell of
                           ``mw_clock_gate`` (section 7.1)
nand0, nand1  NAND2x1      decode
nor0, nor1    NOR2x1       decode
aoi22         AOI22x1      select, set and clear terms
oai22         OAI22x1      select, set and clear terms
xor           XOR2x1       compare, parity, polarity
inv0, inv1    INVx1        polarity
buf           BUFx4        drive
dly0, dly1    BUFx2        hold on a new path or on a scan link across clock
                           branches
tielo         TIELOx1      low tie of the group
tiehi         TIEHIx1      high tie of the group
============  ===========  =====================================================

Every spare cell is LVT (``_ASAP7_75t_L``), the flavour of 91.3% of the
logic cells of release 1.2 and of every flip-flop, clock gate and hold cell
in it. SLVT cells are kept for timing repair and count against the SLVT
share of section 9. The delay cells are the ``BUFx2`` of the hold repair,
which makes 1,184 of the 1,640 hold cells of release 1.2 (the others are
``BUFx4``), because the kit's delay cells are barred from the flow. A group
stands in one row, 8.262 um wide, and takes 2.23 um\ :sup:`2`.

Each instance is named ``spare_<group>_<cell>``, where the group is named
after its grid column and row (``spare_c04r1_nand0``). The tie nets of a
group are ``spare_<group>_low`` and ``spare_<group>_high``, and the clock
net of its flip-flops is ``spare_<group>_gclk``. The names of the tie nets
differ from those of the tie cells, because the sign-off's netlist reader
refuses a net and an instance of one name.

The inputs of both NAND2 cells and of the OAI22 are tied to the group's
TIEHI. Every other input is tied to its TIELO, the D, SI and SE pins of the
flip-flops and the ENA and SE pins of the gate included. TIELO therefore
drives 23 pins and TIEHI 8, and every output rests at a known level. All
outputs are left open, except the gate's GCLK, which clocks both
flip-flops. With its enable low the gate passes no clock, so the spare
flip-flops draw no clock power, while the gate itself is a sink of the
built and signed-off tree.

14.3 Grid and placement
-----------------------

The groups stand on a grid of about 20 um over the core. The core of
221.67 x 146.34 um gives 11 columns and 7 rows, with a pitch of 20.15 x
20.91 um, and each grid point lies at the centre of its grid cell. A point
is used when its grid cell holds at least one placed cell of release 1.2,
taps aside. That holds for 45 of the 77 points. They are the 33 points of
rows 0 to 2, in the logic band south of the SRAM row, and 12 points of
columns 3 to 5 in rows 3 to 6, in the column between SRAMs 2 and 3 that
holds the keep-out. Release 1.2 places 3,170 logic cells in that column,
above and beside the keep-out (finding R32 of the Meltwater-IBP design
review, section 7), so groups stand there as well. The layout holds 765
spare cells, 2.30% of the 33,218 cells of release 1.2, and 100.4
um\ :sup:`2`.

Each group is placed as one cluster into the free sites nearest its grid
point, widest cell first, with every cell within 3 um of Manhattan distance
from the point. Only row sites are used. The keep-out with its halo, the
pin channels and the macro halos hold no rows, and the stage also refuses
any place that overlaps a blockage or a macro grown by its 2 um halo. Where
the sites near a point do not hold the group, the point moves outward in
rings of 0.54 um, up to 40 um, to the nearest place that does. Legalizing
then moves no spare cell. The points that moved, all of them over SRAMs or
the keep-out, are listed below.

=====  ================  ================  ========
Group  Grid point (um)   Placed at (um)    Moved
=====  ================  ================  ========
c03r3  72.69, 75.33      76.47, 75.33      3.78 um
c04r3  92.84, 75.33      101.48, 75.33     8.64 um
c05r3  113.00, 75.33     103.81, 78.03     11.88 um
c03r4  72.69, 96.24      75.39, 96.24      2.70 um
c05r4  113.00, 96.24     105.44, 96.24     7.56 um
c03r5  72.69, 117.14     75.39, 117.14     2.70 um
c05r5  113.00, 117.14    104.36, 117.14    8.64 um
c03r6  72.69, 138.05     78.09, 138.05     5.40 um
c05r6  113.00, 138.05    102.19, 138.05    10.80 um
=====  ================  ================  ========

No placed logic cell may lie more than 22 um of Manhattan distance from
the centre of a complete group. Logic cells here are the standard cells
other than fill, taps, SRAMs and spare cells, with the repair cells
counted. A cell inside a used grid cell lies at most half a pitch in each
axis from its point, 10.08 + 10.45 = 20.5 um, and the limit leaves 1.5 um
for group centres that lie off their points. The floorplan check measures
the distance on the final layout, and it is 20.6 um there, at
``u_input_store.capture_even[92]`` (run spare-1).

14.4 Clock taps
---------------

The CLK pin of each spare gate taps one net of the free register tree,
which holds the nets reached from ``clk`` through buffers alone. Nets behind
a clock gate and the SRAM branch of section 9.1 are not tapped. The 24
tree nets whose nearest sink lies nearest the gate are tried on placement
estimates, and the net of lowest score is taken. The terms of the score
are listed below.

===========================================================  ===============
Term                                                         Weight
===========================================================  ===============
spare flip-flop arrival outside the register spread of       100 per ps
release 1.2, at SS and at FF
spare flip-flop arrival off the register mean, at SS and FF  0.5 per ps
existing ends on the net below 10 ps of hold at FF           100 per ps
existing ends on the net below 40 ps of setup at SS          100 per ps
hold lost by the existing ends on the net                    20 per ps
distance from the gate to the net's nearest sink             3 per um
each spare gate already on the net                           30
===========================================================  ===============

The distance term is needed because the placement estimate prices the new
wire low (finding R33 of the Meltwater-IBP design review, section 7). The
enables are tied only after the choice, because a gate whose enable is
tied low passes no clock in the timer. On the final layout every spare
flip-flop must lie inside the register spread at SS and at FF, and no
existing end of a tapped net may hold less than 10 ps at FF.

14.5 Exceptions
---------------

The spares need the exceptions listed below. The sign-off configuration
needs no entry for them beyond the frozen except list.

==================================  ===============================  ==============================
Exception                           Reason                           Check that lists it
==================================  ===============================  ==============================
spare flip-flops on no scan chain,  a spare carries no function      floorplan check, scan chains,
SI and SE tied low                  until a change links it by       by the prefix ``spare_``
                                    wiring
spare gates with ENA and SE tied    the spare flip-flops stay        floorplan check, scan enable,
low                                 unclocked in both modes          by the prefix ``spare_``
spare flip-flops' D tied, with no   the timer carries the tie        unconstrained-end check, which
timing path                         constants, so the spare data     lists the prefix and fails on
                                    pins are no timing ends          any other end
==================================  ===============================  ==============================

14.6 Repair
-----------

After routing, hold below 10 ps at FF and setup below 40 ps at SS are
repaired on extracted parasitics. The repair only adds buffers or delay
cells, named ``spare_fix_*``, at most 100 in all, and only where no better
tap serves. No cell of release 1.2 is moved, resized or removed. The frozen
logic check allows added buffers, and the sign-off goals bar any moved or
resized cell.

14.7 Verification
-----------------

The checks that run on the spare layout are listed below. The rules of
section 11 hold where no other is given.

==========================  ====================================================  ======================
Check                       Rule                                                  Layout
==========================  ====================================================  ======================
Floorplan and scan targets  as section 11, the spare flip-flops and enables       final DEF
                            listed by prefix, the chains equal to the record of
                            release 1.2, every group complete, the distance of
                            section 14.3, no spare cell on a blockage, macro or
                            halo
Floorplan faults            a group deleted, a cell of a group deleted and a      final DEF with the
                            spare cell moved into the keep-out each fail          fault
SLVT share, register        as section 11                                         placed and final DEF
fanout
Stage share                 as section 11                                         placed design and
                                                                                  final layout
Clock figures               the SRAM window of section 9.1                        final layout with
                                                                                  extraction
Tap figures                 the rule of section 14.4, with the hold and setup     final layout with
                            of every tapped net's ends before and after           extraction
Unconstrained ends          none outside the spare prefix, and a register with    final layout with
                            its clock pin freed fails                             extraction
Scan shift                  as section 11, with the chain record of release 1.2   final netlist
Equivalence                 the spare netlist equals the RTL of release 1.2       final netlist
==========================  ====================================================  ======================

The four-state, test enable, SRAM order and latency checks run on the RTL
and the testbench. The revision changes neither, so the runs of these
checks for release 1.2 stand for it.

14.8 Later metal-only change
----------------------------

A later change may alter the metal and via layers only, that is the signal
wiring on M1 to M7 and its vias. The base layers, the power grid and the
pins stay as they are. The change uses only the spare cells, their tie
cells included. It joins spare inputs and outputs by wiring, and to use a
tied input it cuts that input from the group's tie net and joins it to the
new net. The gate's ENA is cut from TIELO and driven by the new enable
logic. A spare flip-flop joins a scan chain by wiring, with the group's
delay cells for hold on a link across clock branches (finding R29 of the
Meltwater-IBP design review, section 7).

14.9 Targets
------------

The targets of the spare layout are listed below.

=============================================  ====================================================
Item                                           Target
=============================================  ====================================================
Cells of release 1.2 moved, resized, removed   0, fill aside
Spare cells                                    1% to 2.5% of the cells, none in the keep-out or a
                                               halo
Repair cells                                   at most 100, added buffers or delay cells named
                                               ``spare_fix_*``
Distance from a logic cell to a group          at most 22 um (section 14.3)
Spare flip-flops and tapped nets               the rule of section 14.4
Setup at SS, hold at FF, both modes            as section 12.3
Hold cells                                     at most 2,000 (section 9.2)
Standard-cell area                             at most 6,480 um\ :sup:`2`, spares counted
Logic power                                    at most 22.5 mW
Final netlist                                  equal to the RTL of release 1.2
Latency, throughput                            as section 12.3
Outline, pin order, LEF                        equal to release 1.2
Locked limits, own checks, stage share rule    every one met
Sign-off                                       SIGNOFF PASS of ``meltwater``, ``meltwater_eco1``,
                                               ``meltwater_spares`` and ``meltwater_two_pass``
=============================================  ====================================================

The views other than the LEF, the pin order and the latency are renewed
from the spare layout.

15 Release 1.5: range flag in metal only
========================================

Release 1.5 adds flag 6 of the sticky flags (``range_clamped``), which is
set when the output range changes a sample of a quad that leaves the block.
It is a change of the metal and via layers of release 1.4, made with the
spare cells of section 14, and no cell is added, removed, moved or resized.
The flag, its bits and its order against reads and clears are specified in
the Meltwater-IBP interface, sections 4.3 to 4.5. The ports, pin order,
outline, LEF and latency are those of release 1.4. The two-pass derivative
has no flag 6.

15.1 Function and registers
---------------------------

Flag 6 is kept in the output stream beside the clamp of section 4.5. The
configuration unit decodes its clear and reads it into bit 6 of the value
at 0x00B and bit 38 of the status word. The five registers of the change
are listed below with the spare flip-flops that make them. The register
and gate names are those of ``u_output_stream`` in the patched RTL, and
each gate is the gate of its flip-flop's group (``spare_c08r1_gate`` for
``spare_c08r1_ff0``).

=======================  ===============================  ====================  =====
Register                 Clock gate                       Spare flip-flop       Chain
=======================  ===============================  ====================  =====
``range_pending[0]``     ``g_pending[0].u_pending_gate``  ``spare_c08r1_ff0``   6
``range_pending[1]``     ``g_pending[1].u_pending_gate``  ``spare_c08r0_ff1``   6
``range_pending[2]``     ``g_pending[2].u_pending_gate``  ``spare_c09r1_ff0``   7
``range_pending[3]``     ``g_pending[3].u_pending_gate``  ``spare_c06r1_ff0``   5
``range_flag_held``      ``u_flag_gate``                  ``spare_c07r1_ff1``   5
=======================  ===============================  ====================  =====

The registers load as given below, where ``advance`` is the output
stage's copy of the advance enable (``advance[6]``), ``row[FRAME_ROW]``
marks a frame row at the output stage, ``x`` is the estimate of lane k,
and ``lower_limit`` and ``upper`` are the active threshold and hi of
section 4.5.

* ``range_pending[k]`` takes ``row[FRAME_ROW] & advance & ((x[11:1] <
  lower_limit) | ((x[11:1] >= {upper, 1'b1}) & ~upper_max))``, with
  ``upper_max = &upper``.
* ``range_flag_held`` takes ``range_flag & ~flag_clear & ~reset``.
* ``range_flag = range_flag_held | (|range_pending)`` is the flag that the
  reads see.
* ``flag_clear = write_command & hit_flags & value[6]`` comes from
  ``mw_config``, a write at 0x00B with bit 6 set.
* All five load when ``flag_enable = advance | flag_clear | reset`` is
  high, with ``reset`` the output stream's reset.

The upper comparison alone fires at hi = 1023 for estimates 4094 and 4095,
which saturate to 1023 and leave unchanged. Its term is therefore blocked
by the decode of hi = 1023 from the active copy that the comparisons use
(finding R34 of the Meltwater-IBP design review, section 8).

The comparisons of a quad run in the cycle of its advance, and the quad and
the pending bits load at the end of that cycle. The pending bits thus hold
the quad's set while it leaves, and the next advance moves the set into
the held flag. Because ``range_flag`` takes the pending bits as well, a
read in the cycle after the quad's advance already sees the set. Every
load outside an advance writes 0 into the pending bits, so a clear or a
reset empties them as it clears the held flag, and no set from before it
can return (R35).

The pending bits are needed for timing. The output rounding stage with the
clamp uses 810.5 ps of the 941 ps period, so 60.5 ps remain to the setup
target of +40 ps after the 30 ps uncertainty. An OR of the eight compare
terms of the four lanes into one flag bit, built of x1 spare gates with
their wire, does not fit in that room. With one pending bit a lane, the two
terms of a lane meet in one AOI22 and one NOR2 ahead of its flip-flop, and
the OR of the pending bits runs in the next cycle, where the D input of
the held flag keeps 191.4 ps of setup slack (section 15.3).

Each flip-flop has a clock gate of its own (``mw_clock_gate``), enabled by
``flag_enable``, with ``scan_en`` as test enable. A spare group gives one
gate for its two flip-flops, and the five flip-flops that the change uses
lie in five groups. The RTL has the same five gates, so that the final
netlist pairs with it gate by gate and register by register. Every used
flip-flop is linked into a scan chain, and its gate's test enable and its
own scan enable are joined to the scan enable tree, so the five registers
shift in the scan mode like all others (section 7.3).

15.2 Method
-----------

A metal-only change may alter the signal wiring on M1 to M7 and its vias,
and nothing else (section 14.8). The base layers, the power grid, the pins
and the place, orientation and master of every cell of release 1.4 stay as
they are, fill and spare cells included. No cell can be added, because
every free site holds fill. Within these limits the change wires spare
cells, cuts their used inputs from the group's ties, and moves pins of
existing cells from one net to another, which is wiring as well.

The change to the RTL, the reference model and the case generator is one
patch, which make applies to a copy of the release 1.2 sources, as in
section 12.2. The released sources stay frozen. The synthesis of the copy
is the reference of the equivalence check and of sign-off, but the layout
is not made from it. A plan taken from the final netlist of release 1.4
names the cells and the wiring, and a stage of the layout tool applies it
to the final database of release 1.4.

The plan is written by a flow script. It finds every net that the new logic
needs by tracing from named registers and ports of the release 1.4
netlist, through repeater trees and inverters, and by function within the
cones of the output register bits, so that every tap stands for a signal of
the RTL (R36). Before the layout stage runs, it checks its logic by
bit-parallel simulation of 4,096 random states against the functions of
section 15.1, and it checks that the new data of bits 38 and 6 equals the
old one in every beat except a status beat, which carries the flag. The
tapped nets are listed below.

==================================  =====  =============================================================
Role                                Nets   Source in the release 1.4 netlist
==================================  =====  =============================================================
advance                             6      ``u_input_stream.advance[6]`` and its repeaters
advance, inverted                   7      complement of ``u_input_stream.advance[6]``
frame row, inverted                 1      complement of ``u_output_stream.u_position.row[0]``
                                           (``row[FRAME_ROW]``)
reset                               2      ``reset_unit[5]``, the output stream's reset copy
command bit 6, inverted             1      complement of ``u_input_stream.data[6]``
scan enable                         454    the ``scan_en`` buffer tree, the nearest net taken
hi bits 0 to 9, inverted            15     complements of ``eco1_u_output_stream.upper[9:0]``, one to
                                           four nets a bit
lane 0 below                        2      ``eco1__13507_`` (``x[11:1] < lower_limit``, without
                                           advance), paired with advance
lanes 1 to 3 advance and below      3      ``eco1__14219_``, ``eco1__14298_``, ``eco1__14377_``
lanes 0 to 3 advance and above,     8      ``net6855``, ``net6857``, ``net6861``, ``net6860`` and their
not below                                  drivers
output word held                    5      hold select in the cone of ``m_axis_tdata[38]``, no advance
                                           and no read
output word loaded                  3      complement of the hold select
pointer not at 0x00B                1      ``_12802_``
no write at 0x00B                   1      ``_13744_``
held status bit 38                  1      ``net4371``, output of ``m_axis_tdata[38]``
held read bit 6                     1      ``net4400``, output of ``m_axis_tdata[6]``
==================================  =====  =============================================================

The lane selects are terms of the clamp's select decode, in the cones of
each lane's ten data bits. Where a role has several nets, the net nearest
the cell that joins it is taken.

Each cell of the plan takes the free spare cell that can make its function
and lies nearest its anchor, which is the driver of the input named in the
plan or, for a flip-flop, the driver of its D input. A NOR2 can also be
made on an OAI22 with B1 and B2 tied high, a NAND2 on an OAI22 with A2 and
B2 tied low, and an inverter on an XOR or NAND2 with one input tied high.
Such a substitute counts as 4 um farther than a cell of the kind itself. A
flip-flop takes a group whose gate is free, and the other flip-flop of
that group is then kept out of the choice, because it shares the gate. The
cells used are listed below.

=======================  =====  ================================================
Function                 Cells  Made on
=======================  =====  ================================================
NOR2                     15     11 NOR2 cells, 4 OAI22 cells with B1 and B2 high
NAND2                    7      NAND2 cells
AOI22                    6      AOI22 cells
Inverter                 3      INV cells
Flip-flop                5      SDFHx1 cells
Clock gate               5      the gates of the five groups
Hold delay               14     BUFx2 delay cells
Total                    55
=======================  =====  ================================================

The anchors lie 0.3 to 28.1 um from the cells chosen. The cells stand in
12 of the 45 groups: c03r0, c03r1, c05r1, c06r0, c06r1, c07r0, c07r1,
c08r0, c08r1, c08r2, c09r1 and c10r1.

Nine pins of existing cells are moved. They are listed below.

=============================================================  ====  ==================  =====================
Cell                                                           Pin   Net before          Net after
=============================================================  ====  ==================  =====================
``_33878_``, AO32, hold term of ``m_axis_tdata[38]``           B1    ``net4371``         ``flag_word38``
``_33878_``                                                    B2    ``net1284`` (hold)  ``net49`` (advance
                                                                                         inverted)
``_33703_``, OAI21, hold term of ``m_axis_tdata[6]``           A1    ``_00023_``         ``flag_word6_n``
``_33703_``                                                    A2    ``net1522``         ``net182`` (advance)
``g_pass[1].u_correction_pass.quad_out[37]``                   SI    ``_02499_``         ``flag_pending0_n``
``g_pass[2].u_correction_pass.quad_out[9]``                    SI    ``_00087_``         ``flag_pending1_n``
``g_pass[2].u_correction_pass.product_low[2][15]``             SI    ``net5765``         ``flag_pending2_n``
``g_pass[2].u_correction_pass.gains[121]``                     SI    ``_01413_``         ``flag_pending3_n``
``g_pass[2].u_correction_pass.gains[252]``                     SI    ``_01539_``         ``flag_held_n``
=============================================================  ====  ==================  =====================

The status bits take the flag through one AOI22 each, which gives the held
bit while the word is held and the flag otherwise, and for bit 6 the flag
only while the pointer is at 0x00B. The moved pins then make the hold term
of each bit the AND of that word and no advance, so that a status beat
carries the flag, a held word keeps its bit, and the quad data paths keep
their gates (section 15.3).

Each new flip-flop joins the chain behind the nearest chain flip-flop. It
takes that flip-flop's scan output, and the scan input that followed takes
its own output. Both links cross clock branches, because the spare is
clocked by its own gate (R29). Hold on the new ends is mended with the
groups' delay cells alone, since no cell can be added. A new data or scan
input, and an existing scan input that a new flip-flop now feeds, takes up
to two delay cells in series, from the nearest group with free ones, while
its hold slack at FF on placement estimates lies below 25 ps. The five new
scan inputs took 9 delay cells, from -0.8 to 20.4 ps up to 23.6 to 36.4 ps,
and the five existing scan inputs took 5, from 3.6 to 22.1 ps up to 25.7
to 53.6 ps. One new scan input stayed at 23.6 ps with two delay cells, and
no data input needed one. The final figures are those of section 15.3.

The stage writes the chain record of release 1.5 once the links are made.
It then checks that no cell of release 1.4 was added, moved or resized and
that no end outside the spares is unconstrained, and routes the changed
nets incrementally. The finish stage writes the DEF, netlist, parasitics,
GDS and views. The sign-off configuration of the change
(``meltwater_eco2``) has the project's limits. Its frozen check compares
the layout with the final DEF of release 1.4 and keeps the base layers,
the clock tree, the pins, the pin order and the outline, and its goals
allow no cell added, removed, moved or resized.

15.3 Timing
-----------

Status bit 38 is 0 in every status beat of release 1.4, so synthesis left
it no status cone, and the flag had no gate on bit 38 to enter. A spare OR
gate in front of the output registers would lie in the quad paths of the
output rounding stage, whose lane 0, with bit 6, keeps 92.3 ps at SS. The
flag therefore enters on the hold side of both bits (R37). The hold term
is active only in cycles without an advance, which carry a status beat or
a held word, so the flag's paths join the output registers beside the
quad paths and not in them.

The setup and hold slack of the new and changed ends on the final layout
of the finish stage, with its extraction, are listed below.

=====================================================  ==================  ==================
End                                                    Setup at SS (ps)    Hold at FF (ps)
=====================================================  ==================  ==================
D of the four pending bits                             +86.1 to +197.3     +49.1 to +63.9
D of the held flag                                     +191.4              +118.9
scan inputs of the five new flip-flops                 +703.9 to +736.2    +26.7 to +41.1
enables of the five gates                              +172.6 to +178.7    +101.7 to +108.3
scan inputs behind the new flip-flops                  +695.7 to +745.8    +17.2 to +40.2
D of ``m_axis_tdata[6]``                               +66.7               +61.6
D of ``m_axis_tdata[38]``                              +87.8               +63.7
=====================================================  ==================  ==================

The quad ends from the quad registers of the last pass to the output
registers are listed below, in ps of setup slack at SS.

=======  ===========  ===========
Lane     Release 1.4  Release 1.5
=======  ===========  ===========
0        +92.3        +92.3
1        +196.0       +196.0
2        +243.8       +241.7
3        +155.4       +156.2
=======  ===========  ===========

On the same layout the worst setup slack at SS stays +42.9 ps and the
worst hold slack at FF +10.2 ps, as in release 1.4, and hold at SS is
+28.4 ps. The register spread is 24.7 ps at SS and 17.4 ps at FF, around
means of 268.5 and 154.7 ps. The five used flip-flops are clocked now, so the register
nearest the mean at SS, from which the port budgets count, changes.

15.4 Verification
-----------------

The range runs of the testbench carry the cases of flag 6, which the
patched generator writes from the patched model. They are listed below.

==============================================================  ================
Case                                                            Run
==============================================================  ================
frames of six rows, each probed in its first output slot by a   test=range
read, a clear of flag 6 and a read
spikes that give estimates 4094 and 4095, at the reset bounds   test=range
and then with hi of 1022
frames clamped below, above, on both sides and with lo one      test=range
above hi
samples at 4 hi + 1 and 4 lo - 2, which keep their value, and   test=range
at 4 hi + 2 and 4 lo - 3, which change by one
isolated changed quads at each advance from the third before    test=range
a read or a clear to the fourth after it
a changed quad right after an idle cycle, a clear in an input   test=range
gap right after a changed quad, and a write of 0x00B with bit
6 at 0 while the flag is set
flush rows whose estimates lie under lo                         test=range
flag 6 set before three resets, with no traffic, in             test=range_short
mid-traffic and in an input gap right after the changed quad,
each followed by reads of the reset pointer and the flags
reads before and after the first quad of a frame and around     test=range_short
its one changed quad
==============================================================  ================

The generator also checks the model's output against the purpose of each
part, for example that each spike changes exactly one quad, and stops when
it does not. Every status beat of these runs is compared with the model,
bit 38 and bit 6 of the value included.

The checks that run on the changed layout are listed below. The rules of
sections 11 and 14.7 hold where no other is given.

==========================  ====================================================  ======================
Check                       Rule                                                  Layout
==========================  ====================================================  ======================
Plan logic                  the planned cells give the set, enable, flag and      plan on the release
                            status functions in 4,096 random states, and bits     1.4 netlist
                            38 and 6 keep their data outside status beats
Floorplan and scan targets  as section 14.7, with the chain record of release     final DEF
                            1.5
Cell figures, stage share   as section 11                                         final DEF, final
                                                                                  layout
Clock figures               the SRAM window of section 9.1                        final layout with
                                                                                  extraction
Slack figures               the ends of section 15.3, and the quad ends before    final layouts of 1.4
                            and after the change                                  and 1.5 with
                                                                                  extraction
Unconstrained ends          none outside the unused spares                        final layout with
                                                                                  extraction
Scan shift                  as section 11, with the chain record of release 1.5   final netlist
Equivalence                 the final netlist equals the patched RTL, with the    final netlist
                            used spare cells under their RTL names
==========================  ====================================================  ======================

The four-state, test enable, SRAM order and latency checks run on the
patched RTL and the testbench. The change places nothing, so the checks of
placed figures read the final layout.

15.5 Targets
------------

The targets of the change are listed below.

=============================================  ====================================================
Item                                           Target
=============================================  ====================================================
Cells of release 1.4 added, removed, moved,    0, fill and spare cells included
resized
Layers changed                                 M1 to M7 and their vias only
Spare cells used                               55 of the 675 free cells, 41 for logic, registers
                                               and gates and 14 delay cells
Spare cells left                               620, of which 5 flip-flops only with the enable
                                               of flag 6
Used flip-flops                                each on a scan chain, with its gate's test enable
                                               on ``scan_en``
Hold repair                                    the groups' delay cells only
Final netlist                                  equal to the patched RTL
Outline, pin order, LEF, latency               equal to release 1.4
Every other target of section 14.9             met as in release 1.4
Sign-off                                       SIGNOFF PASS of ``meltwater_eco2``, beside the
                                               configurations of section 14.9
=============================================  ====================================================

The Liberty pair, the SDC, the netlist, the parasitics and the GDS are
renewed from the changed layout.

16 Release 1.6: 1.2 GHz speed grade
===================================

Release 1.6 is the three-pass block with the function of release 1.5, the
output range and flag 6, laid out anew and signed off with ``clk`` at
833 ps (1.2 GHz). It serves the chip's faster speed bin in place of
release 1.5, without a change to the chip's floorplan. The two-pass
derivative has no such grade.

16.1 Grade and release 1.5
--------------------------

The grade keeps everything that the chip's floorplan and connections rest
on, and renews the layout and the views that carry timing. Its items are
listed below against release 1.5.

=======================================  ================================================
Item                                     Release 1.6
=======================================  ================================================
Function, ports, register map, flags     those of release 1.5
Pin order, outline, keep-out, LEF        those of release 1.5, the outline 225.99 x
                                         150.66 um, the LEF and pin order byte-equal
Latency                                  4,903 beats, as release 1.5
Functional clock                         833 ps at SS (section 16.2)
RTL                                      release 1.5 with the write-data selects copied
                                         per SRAM (section 16.8)
Layout                                   new, from synthesis at 833 ps, with the spare
                                         groups placed before global placement
Liberty, SDC, netlist, parasitics, GDS   the grade's own
Sign-off configuration                   ``meltwater_1200mhz``
=======================================  ================================================

16.2 Clock and corners
----------------------

The functional clock runs at 833 ps. Setup is checked at SS (0.63 V,
100 C) and hold at SS and FF, with the uncertainties of section 9 (30 ps
for setup and 8 ps for hold), the 5% derates and the SRAM's 10%. The port
delays stay in ps as in release 1.5 (330 ps in, 420 ps out), because
neither the frame reader's launch nor the writer's channel gets shorter
with the clock, so an input path keeps 833 - 330 - 30 = 473 ps and an
output path 833 - 420 - 30 = 383 ps, still ample for the port registers
next to their pins. The other budgets of section 9 at 833 ps are listed
below.

=========================================  ============================  ======
Path                                       Derivation                    ps
=========================================  ============================  ======
register to register                       833 - 30                      803
SRAM read data to capture register         833 - 240 - 30                563
arithmetic stage, least use (60%)          0.6 x 833                     500
=========================================  ============================  ======

The functional constraints of the grade equal those of release 1.5 but for
the period. Sign-off counts one exception, as in release 1.5, and it
excepts no endpoint. There is no multicycle or false path. The scan shift
mode is unchanged at 5 ns.

16.3 Method
-----------

The grade is built from a copy of the release 1.5 copy, which is the
release 1.2 copy with the release 1.5 patch and the cases that its
generator writes. Make applies the grade's own patch
(``grade/release_1_6.patch``) to it and refuses a patch that touches
anything outside ``rtl/``. In the copy, ``flow/settings_1200mhz.tcl``
takes the place of ``flow/settings.tcl`` and
``constraints/meltwater_func_1200mhz.sdc`` that of
``constraints/meltwater_func.sdc``, and the design file takes the period
of 0.833 ns with the grade's functional constraints. Every rule of the
copy's own Makefile then serves the grade through the targets
``grade-*``, so the released flow scripts run unchanged. The layout stages
read the grade's hooks (``flow/hooks_1200mhz.tcl``), which load the layout
tool's stage settings and place the spare groups (section 16.7). The
grade's build edits none of the released sources, scripts and settings.

The grade's settings equal those of the release. LVT is the base flavour,
and SLVT is open to synthesis and repair. The outline, macro row,
keep-out, power grid and pins are those of section 8, and the SRAM clock
aim and window, the hold margin of 12 ps on the global-route parasitics
and the ECO's hold margin of 10 ps are those of section 9.

The sign-off configuration ``meltwater_1200mhz`` includes locked limits of
its own, listed below.

=============================  ==============================================
Limit                          Value
=============================  ==============================================
Functional period              0.833 ns
Port delays                    330 ps in, 420 ps out, as release 1.5
Uncertainty                    8 ps for hold, 30 ps for setup
Latency margin                 exactly 41 beats
Die area                       at most 34,048 um\ :sup:`2`
Standard-cell area             at most 6,800 um\ :sup:`2`
=============================  ==============================================

16.4 Threshold voltage
----------------------

LVT stays the base flavour. SLVT goes on the worst paths, and its share
is planned below about 28%, so that hold repair and late fixes keep room
under the limit of 32% of section 9. The cell check counts SLVT on the
placed and on the final layout. The shares of the runs are listed below.

==========================================  ==========  ==========  ==========
Netlist (run)                               Synthesis   Placed      Final
==========================================  ==========  ==========  ==========
release 1.5 netlist of 941 ps, placed at    7.0%        14.89%      not routed
833 ps (g16-syn941)
release 1.5 RTL at 833 ps (g16-base)        12.2%       10.15%      12.40%
grade RTL at 833 ps (g16-write)             11.9%       9.35%       10.50%
==========================================  ==========  ==========  ==========

With synthesis at 833 ps the placed design holds 10.15% SLVT, against
14.89% when the netlist of 941 ps is repaired at placement. Release 1.4
and release 1.5 hold 8.49% SLVT.

16.5 SRAM clock window and write class
--------------------------------------

The SRAM clock window of section 9.1 stays as in releases 1.1 to 1.5, at
both corners. The lead is set by hold at FF and not by the period. The
macro's derated hold of 55 ps exceeds a scan flip-flop's clock to output
at FF by about 33 ps (section 9), and the lead also carries the 8 ps hold
uncertainty, the derates on the unshared clock branches and the 12 ps
repair margin of section 9.2, none of which shrinks with the period. The
late bound at FF (-40 ps) is where the SRAM inputs need hold cells again.
With the pins at -31 to -43 ps they took 1,201 hold cells (flow-2), four
times the budget of the SRAM input class and most of the 2,000 of the
whole layout. The SS bounds are the FF bounds times 1.95, so the lead at
SS stays as well. On the final layout the SRAM clock pins lie at -109.0 to
-97.3 ps against the register mean at SS and at -56.9 to -44.8 ps at FF,
inside the window (g16-write).

The write class, register to SRAM input, therefore loses the whole 108 ps
by which the period shrinks. It kept +105.8 ps at 941 ps in release 1.5,
so the same paths would keep about -2 ps at 833 ps. The class gets its
margin from its own paths instead. Synthesis and repair at 833 ps shorten
them, and the write-data selects are copied per SRAM (section 16.8).

The write class has a figure of its own at 833 ps. On the final layout it
keeps +74.4 ps of setup at SS, bound by the address path from
``u_control.column[5]`` to ``addr_in[7]`` of
``u_input_store.u_sram_lower``, and the write data keep +117.7 ps
(g16-write). The worst slack of each kind of SRAM input is listed below,
setup at SS and hold at FF in ps, from ``make grade-sram-inputs`` and the
same report on the final layout of release 1.5.

=============  =====  ==================  ==================  ==================
Input          Pins   Release 1.5,        g16-base,           g16-write,
                      941 ps              833 ps              833 ps
=============  =====  ==================  ==================  ==================
write data     1,024  +142.5 / +24.7      +80.9 / +26.1       +117.7 / +25.5
address        64     +105.8 / +53.5      +70.5 / +49.6       +74.4 / +48.1
write strobe   8      +283.7 / +45.4      +210.5 / +53.3      +212.5 / +39.6
enable         8      +160.0 / +66.9      +146.3 / +46.7      +112.0 / +62.6
=============  =====  ==================  ==================  ==================

16.6 Hold cells by class
------------------------

Hold is repaired as in section 9.2, with the same margins, and the budget
of 2,000 hold cells in the final layout stands with its classes. The hold
cells of the final layouts are listed below by the class of the endpoints
that they serve (class report).

==========================  ======  ===========  ========  =========
Class                       Budget  Release 1.5  g16-base  g16-write
==========================  ======  ===========  ========  =========
SRAM input                  300     8            140       128
scan input (SI)             600     509          473       459
D pin                       1,000   1,119        881       638
mixed and register SE pin   100     10           13        1
Total                       2,000   1,646        1,507     1,226
==========================  ======  ===========  ========  =========

The grade keeps every class within its budget. With the copied selects
the SRAM inputs take 128 hold cells, against 140 in g16-base.

16.7 Spare groups
-----------------

The grade carries the spare groups of release 1.4 (section 14.2), so that
it can take metal-only changes like release 1.4. Placing them into the
finished layout, as release 1.4 did, would need taps of the tree and
repair after routing, which the grade's margins do not leave room for
(finding R40 of the Meltwater-IBP design review, section 9). The groups
are therefore part of the layout from the start. The grade's hook places
them before global placement as locked cells, on the grid of section 14.3
(11 x 7, pitch 20.15 x 20.91 um), in every grid cell whose area is at
least 5% free row sites outside blockages and macro halos. Each cell
takes the nearest free sites to the centre of its grid cell, widest cell
first. The placer then spreads the logic around the groups, and the spare
cells count in the cell area and the SLVT share.

Each group has the 17 cells of section 14.2, all LVT as there, with its
inputs tied within the group. The gate's clock pin is joined to the
``clk`` net, so the tree stage builds it into the tree like every gate of
the RTL, and no tap is added after routing. The stitching and
tree stages chain every scan flip-flop they find. Each spare flip-flop
therefore stands as its plain twin (``DFFHQNx1``, with the same clock
pin) on a site that a placement blockage holds for the scan cell, and the
hook at the start of global routing builds it again as ``SDFHx1`` with SI
and SE tied low and removes the blockage. The tie cells and tie nets are
kept from tie repair (``dont_touch``). Without that, repair gave every
tied input a tie cell of its own, 975 added cells (gspare-1).

A first threshold of 25% free row area gave 39 groups and left a logic
cell 30.8 um from the nearest group (gspare-1). At 5% the grid cells
beside SRAMs 2 and 3 and the keep-out, whose rows are mostly taken by
macros and halos, get groups as well. The groups of the grade's final
layout (g16-write) are listed below beside those of release 1.4.

=====================================  =========================  =========================
Item                                   Release 1.6                Release 1.4
=====================================  =========================  =========================
Grid cells used                        45 of 77, at least 5%      45 of 77, holding a
                                       free row area              placed logic cell
Spare cells                            765, 2.29% of 33,434       765, 2.30% of 33,218
Greatest cell distance from its        about 1 um in the logic    3 um
group's centre                         band, 5.3 um in grid
                                       column 3, 10.4 um in
                                       column 5 and at c04r3
Greatest distance from a logic cell    20.5 um                    20.6 um
to a complete group
Spare clock gates                      sinks of the built tree    taps of leaf nets
=====================================  =========================  =========================

Grid column 3 lies beside SRAM 2, and c04r3 and the grid cells of column
5 hold only 6% to 12% free row area beside the keep-out and SRAM 3, so
their groups spread farther. The limit of 22 um of section 14.3 holds.

16.8 RTL change
---------------

The grade changes the RTL in one place. The write-data select register of
each store drove the select of both SRAMs of its pair, 240 loads, and is
now copied per SRAM, so that each select drives 120 loads. Each copy takes
the D, reset value and clock of the original, so no register changes what
it holds, and every path keeps its register stages and the latency. The
four new registers are listed below with the path that asked for them and
its worst setup slack at SS before and after the change.

======================  ==================  ===========================  ===============  ==============  ==============
Register                Unit                Drives                       Path             Before          After
======================  ==================  ===========================  ===============  ==============  ==============
``quad_phase_odd``,     ``mw_pass_store``   write-data select of SRAM    register to      +80.9 ps        +117.7 ps
one in each of the                          odd (120 pins), while        SRAM write data  (g16-base)      (g16-write)
three pass stores                           ``quad_phase`` keeps SRAM
                                            even's
``rows_phase_lower``    ``mw_input_store``  write-data select of SRAM    register to      within the      within the
                                            lower (120 pins), while      SRAM write data  figure above    figure above
                                            ``rows_phase`` keeps SRAM
                                            upper's
======================  ==================  ===========================  ===============  ==============  ==============

``quad_phase_odd`` loads ``(take_phase == 3'd0) & ~take_last`` on
``pending_clk``, and ``rows_phase_lower`` loads ``(phase == 3'd0) &
(column != 10'd975)`` on ``held_clk`` with reset value 0, as their
originals do. On the first baseline layout the class was led by the path
from ``g_pass[2].u_pass_store.quad_phase`` to ``wd_in[16]`` of
``g_pass[2].u_pass_store.u_sram_odd``, at +55.6 ps. The worst write data
end lies in a pass store both before and after the change, so the input
store's select has no figure of its own. The flip-flops number 9,359, four
more than in release 1.5.

16.9 Verification
-----------------

The synthesized netlist of the grade's RTL is the reference of sign-off.
The equivalence checker proves the grade's RTL equal to the synthesized
netlist of the release 1.5 RTL, which the release 1.5 sign-off proves
equal to that RTL, with ``scan_en`` at 0 and the registers not paired one
to one (``make grade-rtl-equivalence``, run eq-rtl-1). With the D of
``quad_phase_odd`` changed to ``take_phase == 3'd1`` the same check finds
the two unequal (eq-rtl-2). The final netlist is proved equal to the
grade's RTL by ``make grade-equivalence`` and by the sign-off equivalence
check.

The locked testbench runs the cases of release 1.5 on the grade's RTL and,
at gate level, on the final netlist. Coverage of lines and branches and
the mutation check run on the grade's RTL, as section 11 gives.

The six faults of the flag logic of release 1.5 are faults of the grade's
sign-off configuration, listed below. Each patch changes one line of the
flag logic inside the release 1.5 patch, ``make grade-source`` builds the
broken copy, and the bench must go from pass to fail. Sign-off makes the
broken copy in a copy of the project, which leaves out built files over
1 MB while the project is over 3 GB, so each fault names the four range
case files that the copy's generator writes.

========================  ======================================================
Fault                     Change
========================  ======================================================
``hi_1023_block``         the hi = 1023 block of the upper compare removed
``read_without_pending``  reads see the held flag alone, without the pending bits
``clear_without_effect``  a clear leaves the held flag set
``clear_leaves_pending``  the pending bits load on advance and reset only, so a
                          clear leaves them
``flush_rows_set``        the set not qualified by ``row[FRAME_ROW]``, so flush
                          rows can set the flag
``lower_compare_le``      ``<=`` in place of ``<`` in the lower compare
========================  ======================================================

The checks that run on the grade are listed below. The rules of sections
11 and 14.7 hold where no other is given.

==========================  ====================================================  ======================
Check                       Rule                                                  Layout
==========================  ====================================================  ======================
Floorplan and scan targets  as section 11, with the grade's chain record, the     final DEF
                            spare flip-flops and enables listed by prefix,
                            every group complete, the distance of section
                            14.3, no spare cell on a blockage, macro or halo
SLVT share, register        as section 11                                         placed and final DEF
fanout
Stage share                 at least 60% of 833 ps                                placed design and
                                                                                  final layout
Clock figures               the SRAM window of section 9.1                        final layout with
                                                                                  extraction
SRAM inputs by pin kind     the figures of section 16.5                           final layout with
                                                                                  extraction
Unconstrained ends          none outside the spare prefix                         final layout with
                                                                                  extraction
Scan shift                  as section 11, with the grade's chain record          final netlist
Equivalence                 the final netlist equals the grade's RTL, and the     final netlist, RTL
                            grade's RTL the release 1.5 netlist
Four-state, test enable,    as section 11                                         grade's RTL
SRAM order, latency
==========================  ====================================================  ======================

16.10 Targets
-------------

The targets of the grade are listed below with the measured value of each
and the run that measured it.

====================================  ==========================  ================================  ================
Item                                  Target                      Measured                          Run
====================================  ==========================  ================================  ================
Setup slack at SS, both modes         at least 0                  +24.5 ps functional, +2,582.7     so-grade-2
                                                                  ps shift
Hold slack at FF, both modes          at least 0                  +10.3 ps                          so-grade-2
SLVT share of the cells               at most 32%, planned        9.35% placed, 10.50% final        g16-write
                                      about 28%
Hold cells in the final layout        at most 2,000               1,226                             g16-write
Standard-cell area, spares included   at most 6,800 um\ :sup:`2`  6,133.95 um\ :sup:`2`             so-grade-2
Logic power in the workload at TT     at most 25.4 mW (22.5 mW    21.03 mW (61.05 mW less 40.01     so-grade-2
                                      x 941 / 833)                mW of the SRAMs)
Static IR drop, each SRAM at 1.5 mW   at most 3%                  0.61%                             so-grade-2
Register fanout                       at most 32                  26 placed, 27 final               g16-write
Arithmetic stage share at SS          at least 60% of 833 ps      at least 701.8 ps, 84.2%          g16-write
Latency, throughput                   4,903 beats exactly, at     margin 41 beats, quad rate 100%   so-grade-2
                                      least 99.9%
LEF, pin order, latency views         byte-equal to release       byte-equal, rebuilt 6 of 6        so-grade-2
                                      1.5's
Outline, keep-out, routing layers     those of release 1.5        floorplan check passes            g16-write
Spare cells                           1% to 2.5% of the cells,    2.29%, 20.5 um, 0 on a            g16-write
                                      within 22 um of a group,    blockage, macro or halo
                                      none in the keep-out or a
                                      halo
Final netlist                         equal to the grade's RTL    equivalent, equiv 6 of 6          so-grade-2
Faults of the flag logic              each caught by the bench    6 of 6                            faults-1
Locked limits, own checks             every one met               lock 3 of 3, every own check      so-grade-2,
                                                                  passes                            g16-write
Sign-off                              SIGNOFF PASS of six         SIGNOFF PASS of all six, the      signoff-21,
                                      configurations              grade's release bars passed       rel-8
====================================  ==========================  ================================  ================

The faults were caught 6 of 6 once each fault named its range cases
(faults-1). ``make signoff`` on a fresh clone gave SIGNOFF PASS for all
six configurations with the earlier final DEFs byte-equal (signoff-21),
and the grade's release bars passed with nothing open (rel-8).

17 Release 1.7: reset of the output stream and checks of the SRAM
=================================================================

Release 1.7 mends three faults in every configuration and lays each one
out again: ``m_axis_tvalid`` was high in the first two cycles of a reset
(section 7.2), the SRAM's setup and hold checks did not take the 10%
derate of section 9, and the ECO stage of the flow wrote its database
after extraction, while the finish stage counted the router's report of
the detailed route before the ECO's own. Function, ports, pin order,
outlines, LEF and latency of every configuration stay as they were.

17.1 Reset of the output stream
-------------------------------

``m_axis_tvalid`` takes its next value from the sideband logic of the
output stream as before, and that value is now forced to 0 while
``reset_valid`` = ``reset_first`` | ``~rst_n`` is high. ``rst_n`` clears it
at the edge that first samples it low, and the tree's first register at
the edge after. From the third edge on the output stage's register of the
tree clears the whole sideband as before, so ``m_axis_tvalid`` is low from
cycle a to cycle b + 1 for a reset of any length, and the first beat after
it is one accepted after the reset (section 7.2). Only the ``m_axis_tvalid``
register takes ``rst_n``: the rest of the output stage, the range registers
of release 1.2 and the flag registers of release 1.5 keep the tree's
register, so the new path from the ``rst_n`` pin at the south edge ends at
one register at the east edge. Its slack on the final layouts is listed in
section 17.4.

The release 1.2 patch rewrites the output stream's port list as it was
before ``reset_valid``, so the copy of release 1.2 takes that connection
out ahead of the patch and puts it back after it
(``eco/reset_valid_out.patch`` and ``eco/reset_valid_in.patch``). The
derivative, the range flag revision and the grade are built from that
copy and carry the change with it.

The locked bench checks that ``m_axis_tvalid`` is low in every cycle from
a to b - 1. The reset output check (``make reset-output``) runs nine
resets of one to three edges in a frame with a position beat in every
cycle and a read command one, two or three cycles ahead of edge a, and
requires ``m_axis_tvalid`` low from cycle a until new beats are accepted.
It runs on the RTL of release 1.1 and on the copies of releases 1.2 and
1.5, of the derivative and of the grade.

17.2 SRAM setup and hold checks
-------------------------------

Every SDC of both modes, the grade's and the hand-off SDC included, now
derates the macro's timing checks as well as its delays:
``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check
1.10`` on ``fakeram_256x128``. The timer applies the early factor to a hold
check and the late one to a setup check, so both checks are 55 ps, as
sections 9 and 9.1 count them; with the delay derate alone they were 50 ps.

The SRAM clock window of section 9.1 stays as it is. Its bounds come from
layouts timed against the underated 50 ps, and with the 55 ps checks the
SRAM inputs near the late bound take more hold cells: 153 in release 1.1
against 8 before, inside the class's 300 of section 9.2. The pins of every
final layout lie inside the window at both corners, and every SRAM input
meets hold at FF with its hold cells (section 17.4).

17.3 Layout
-----------

Each configuration is laid out again by the stages of its release:
release 1.1 from synthesis; the ECO of release 1.2 on the new final
database of release 1.1; the spare stages of release 1.4 on that of
release 1.2; the metal-only change of release 1.5 on that of release 1.4;
the derivative and the grade from synthesis. The layout details that
sections 12 to 16 give for each release (cell and net names, spare
choices, tapped nets, chain lengths and their figures) are those of the
layouts first released. The same stages made the layouts of release 1.7,
whose figures are given below and in the run record of release 1.7.

The flow changed in four places with these layouts.

* The ECO stage on the routed database (stage 5_3) writes its database
  ahead of extraction when it routes again, as every other stage that
  routes again does, and it leaves the router's report of the last
  detailed route of its database: its own when it routes again, else a
  copy of its input's. The finish stage counts the report that its make
  rule names, so the router's count of the final layout covers the nets
  that the ECO routed again.
* Setup is repaired at placement and after the clock tree to the
  configuration's setup target at SS, 40 ps at 941 ps and 0 for the
  grade, where it was repaired to 0 before. Repaired to 0, the placed
  design's sizing gave slack back for area, and the routed ECO did not win
  it again on the arithmetic paths: release 1.1 with the reset change kept
  +28.6 ps on its final layout.
* The register tree hangs behind a third buffer, a ``BUFx2``. On the
  placement repaired to its target, the tree put the latest SRAM clock pin
  of release 1.1 at -36.4 ps against the register mean at FF, outside the
  window, and its SRAM inputs took 680 hold cells; with the third buffer
  the pins lie at -57.7 to -46.3 ps. The derivative and the grade take the
  same buffer.
* The plan of release 1.5 takes a flip-flop whose scan input carries a
  status bit's held value as a register of the bit's cone. On the new
  release 1.4 layout a chain runs from ``m_axis_tdata[6]`` into the scan
  input of an output range register, and the plan had counted that
  flip-flop as a second cell taking the held bit.

17.4 Figures of release 1.7
---------------------------

The figures of each final layout are listed below against the targets of
its release, from the sign-off runs of signoff-22 and the project's own
checks in it. Setup is at SS and hold at FF, both modes, with sign-off's
extraction; hold cells are those of the final layout, with the SRAM input
class after the comma; the ``rst_n`` path is the slack at SS from the pin
to the ``m_axis_tvalid`` register with the flow's extraction (run rst-1).

==================  =============  ===========  ===============  ==========  ===========  ==========
Configuration       Setup (ps)     Hold (ps)    Hold cells       SRAM hold   Logic power  ``rst_n``
                                                                 at FF (ps)  (mW)         path (ps)
==================  =============  ===========  ===============  ==========  ===========  ==========
release 1.1         +71.6          +10.7        1,814, 153       +20.6       18.21        +370.3
release 1.2         +57.6          +9.6         1,816, 153       +20.5       18.29        +353.4
release 1.4         +58.2          +10.0        as 1.2, and 2    n/r         18.42        +352.1
release 1.5         +50.0          +10.1        as 1.4, and 13   n/r         18.44        +351.8
two-pass            +63.4          +11.1        957, 225         +26.2       13.35        +382.2
1.2 GHz grade       +25.4          +10.0        1,431, 104       +22.6       21.18        +240.3
==================  =============  ===========  ===============  ==========  ===========  ==========

Releases 1.4 and 1.5 run no class report: they keep the hold cells of
release 1.2 and add 2 repair cells and 13 spare delay cells, and their
SRAM-input hold is not reported (n/r). Every configuration signs off with
**SIGNOFF PASS** (signoff-22). Its
targets are met but for the following, which stand open.

* Release 1.5 signs off with +50.0 ps at SS, but on the finish stage's
  extraction the data pin of ``range_pending[0]`` keeps +7.6 ps, under the
  release's setup target of +40 ps (section 14.9) (+31.6 ps in the layout's
  timer on sign-off's parasitics, run e2-probe). Its set follows the range
  compare of lane 0; the compare of the release 1.2 ECO on the new layout
  ends in an ``INVx1`` with 11 loads and arrives 794 ps after its launching
  clock, and the metal-only change may resize no cell. The quad paths into
  the output word lose 19.1 to 36.2 ps to the change's loads on the
  compare nets, where section 15.3 shows them keeping their slack.
* The derivative's SRAM inputs take 225 hold cells against the class's
  196 of section 13.10, inside the total of 1,304, and the three-pass
  D pin class holds 1,160 to 1,161 cells against its 1,000, as before.
