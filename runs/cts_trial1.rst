CTS 1: first trial of the clock tree and global route
=====================================================

The placed database of Place 1 (flow scripts at commit 49e7ef0, 41,660
cells, 9,275 flip-flops) was taken through the clock tree, timing repair at
two corners and global routing in a scratch session outside the flow. The
slow corner used the flow's SS libraries and the fast corner the FF
libraries of the same groups, with the SRAM's typical view in both. Eight
threads were used, and the scan enable was left free as in the other layout
stages.

The eight SRAM clock pins were disconnected before the tree was built, and
clock wires were estimated on M5. The tree was built from the south clock
pin with a BUFx12 root, BUFx4 to BUFx12 buffers, a skew limit of 30 ps and
no non-default rule. Each SRAM was then given its own copy of the leaf
buffer nearest its clock pin, placed beside the pin. The functional
constraints were read again with the tree marked as built, so that the port
budgets follow the mean register arrival. Setup and hold were repaired
without pin swaps, the cells were legalized, and the design was routed
globally on M2 to M7.

1. Results
----------

Two ways of feeding the SRAM buffers were compared. In run A each copy is
fed from the input net of the leaf buffer it copies. In run B it is fed from
that net or from the net one level above, whichever gives an arrival nearer
the register mean after legalization. Clock arrivals are the mean of early
and late arrival at each clock pin, read at global route unless marked.

==========================================  ================  ================
Item                                        Run A             Run B
==========================================  ================  ================
Clock buffers, levels                       503, 4 to 5       503, 4 to 5
Insertion delay, SS, mean                   197.1 ps          200.1 ps
Insertion delay, SS, min to max (ps)        191.9 to 209.1    190.7 to 219.9
Insertion delay, FF, mean                   115.5 ps          117.3 ps
Register spread, SS / FF                    17.2 / 17.6 ps    29.2 / 27.3 ps
SRAM against register mean, SS              +24 to +45 ps     -13 to +2 ps
SRAM against register mean, FF              +17 to +39 ps     +1 to +12 ps
Hold buffers (with setup repair's)          6,083             4,099
Hold buffers leading to SRAM pins           4,920             2,820
Setup WNS / TNS, SS, after repair           +35.2 / 0 ps      +41.1 / 0 ps
Hold WNS, FF, after repair                  +5.6 ps           +6.0 ps
Setup WNS / TNS, SS, global route           +25.9 / 0 ps      +16.2 / 0 ps
Hold WNS / TNS, FF, global route            +1.8 / 0 ps       -6.3 / -29.2 ps
Global route overflow                       0                 0
Wire length                                 429,405 um        426,463 um
==========================================  ================  ================

The tree builder reported a latency of 195.1 to 202.8 ps and a skew of
7.7 ps, and 36.1 ps by the timer with derates (CTS-0928). Before the tree,
with ideal clocks, the placed design read +38.2 ps of setup slack at SS and
-9.0 ps of hold slack at FF. Right after the tree, hold at FF read -63.9 ps
(TNS -28,578 ps) in run A and -44.9 ps (TNS -13,354 ps) in run B.

Run B halved the SRAM lateness and saved a third of the hold buffers, but
the spread of the registers grew from 17 to 29 ps, probably because the
copies load the upper tree nets. Its repair was done on placement estimates,
and at global route four hold ends at FF were left behind (-6.3 ps at
``reset_first``, then ``u_input_stream.kind[1]`` and ``last``).

Hold was then repaired once more on run B's global route parasitics, and
the design routed again. With the default margin the repair padded ends
that already met and added 1,077 buffers for 12 failing ends. With a hold
margin of -0.5 ps it added 96 buffers, after which the FF corner read
+4.3 ps of hold slack and the SS corner +18.0 ps of setup slack, with no
overflow and 426,426 um of wire.

In both runs the first routes overflowed by 8,400 to 9,600 tracks on about
2,400 gcell edges, and one extra iteration cleared that. The
tightest gcell stood at 107 to 111% of what detailed routing can fill, over
0.2% of the die. The wire lengths above are the router's totals. The
summary by layer, below for run A, adds up to 334,037 um, and the
difference from the total was not traced.

=====  ===========  =====
Layer  Length (um)  Share
=====  ===========  =====
M2     28,568       8%
M3     84,519       25%
M4     68,983       20%
M5     53,697       16%
M6     60,006       17%
M7     38,264       11%
=====  ===========  =====

Every step took seconds. The times of run B are given in the next table.

==============================  =======
Step                            Time
==============================  =======
Load                            1.0 s
Clock tree                      3.6 s
Constraints read again          0.9 s
Setup repair                    6.0 s
Hold repair                     6.8 s
Legalization                    0.1 s
Global route                    1.4 s
Hold repair at global route     1.5 s
Global route again              0.7 s
==============================  =======

2. Worst paths
--------------

At global route the worst setup ends are write data pins of the pass 2 odd
SRAM in both runs (``wd_in[115]`` at +25.9 ps in run A, ``wd_in[91]`` at
+16.2 ps in run B), then the ``product_low`` and ``product_high`` registers
of the correction passes at about +40 ps. The worst hold ends at FF are the
input stream registers (``reset_first``, ``u_input_stream.data``) and a few
scan inputs.

The worst setup skew was a register at 209 to 212 ps against the clock gate
``u_config.g_gain_bank[5].u_gate.u_cell`` at 128 ps. The tree builder warned
that a clock gate is reached 61.2 ps before the last register (CTS-0927).

3. Failed attempt
-----------------

The SRAM clock pins were first hung directly on the nearest leaf net of the
register tree. Three SRAMs then shared one leaf net and three another, up
to 67 um from its driver, so they were clocked 66 to 126 ps after the
register mean at SS. Hold repair stopped at its buffer limit with 8,853
buffers and left -92.0 ps at FF (RSZ-0508).

4. Open items
-------------

The copies for the pass 2 SRAMs were moved 86 um by the legalizer. A short
branch of its own for the SRAM
row, balanced to the register mean, would avoid both that and the load on
the upper nets.

In this session the mean arrival of the constraints counted the eight SRAM
clock pins among the 9,275 registers (9,283 sinks). The figures above leave
the SRAMs out, and the effect on the mean is under 1 ps.

Not checked: detailed routing, extraction, the equivalence of the repaired netlist (about 3,200 cells were
resized, 1,841 of them by threshold in run A), the SLVT share, and timing at
sign-off.
