Spare cells on release 1.2 (release 1.4)
========================================

Release 1.4 places groups of tied spare cells across the logic of release
1.2, so that later changes can be made in metal only (Meltwater-IBP
specification, section 14). The spare stages ran on the final database of
release 1.2, which make rebuilt with the MD5 of its release record
(e2340a86). The layout of these runs was built at commit cbd3677, and its
final DEF (MD5 850ef724) is the one that both sign-off runs read.

.. image:: ../doc/images/spares_1_4.png
   :width: 640
   :alt: Placement of the spare layout with the spare groups in red

The picture (``make spare-picture``, drawn by ``flow/eco_picture.py``)
shows the spare cells in red, the SRAMs in blue and the other cells in
grey. The groups stand in three rows in the logic band and in the column
between SRAMs 2 and 3, around the keep-out.

1 Runs
------

The runs are listed below.

=======  =======  ==============================================  ==========================================
Run      Commit   Content                                         Result
=======  =======  ==============================================  ==========================================
spare-1  cbd3677  spare stages to the final database and GDS,     every stage figure within its target
                  views, own checks
spare-2  cbd3677  whole sign-off of ``meltwater_spares`` on the   29 passed, frozen failed on the fill
                  layout of spare-1                               entry; not applicable: antenna, levels,
                                                                  faults, record
spare-3  cbd3677  ``signoff run --only frozen,goals`` after the   frozen passes; goals cells moved 0 and
                  fill entry was removed                          cells resized 0 pass
=======  =======  ==============================================  ==========================================

The first sign-off attempt, on the layout of ad1e8d1, failed in every
check that reads the netlist, because the sign-off's netlist reader
refused the tie nets, each of which bore the name of its tie cell.

::

   ERROR: Cannot add cell `\spare_c00r0_tiehi' because a signal with the same name was already created

The nets are now ``spare_<group>_low`` and ``spare_<group>_high``. The
first scan shift run of the spare netlist compared 0 bits, because the
shift testbench reads its chain file from the build folder of the tree it
runs in and was given another one.

::

   tests/scan/scan_shift_tb.sv:57: warning: $readmemh(build/scan_sim/chains.hex): Unable to open the file for reading.
   scan shift: 0 bits compared over 8 chains, 0 wrong
   ERROR: tests/scan/scan_shift_tb.sv:96: SCAN SHIFT FAIL

The scan shift now runs in the ECO's copy of the sources, whose chain
record the spare layout keeps.

2 Groups
--------

The stage used 45 of the 77 grid points, 12 more than the plan's 33. The
column between SRAMs 2 and 3 holds 3,170 logic cells of release 1.2 above
and beside the keep-out, where the plan expected none (finding R32 of the
Meltwater-IBP design review, section 7). The spare cells by kind are
listed below against the plan.

=====================  =========  ==========  =========  ============
Kind                   Per group  Plan, 33    Per group  Layout, 45
                       (plan)     groups                 groups
=====================  =========  ==========  =========  ============
SDFHx1                 2          66          2          90
ICGx1                  1          33          1          45
NAND2x1, NOR2x1        2 each     132         2 each     180
AOI22x1, OAI22x1       2          66          2          90
XOR2x1                 1          33          1          45
INVx1                  2          66          2          90
BUFx4                  1          33          1          45
BUFx2 (delay)          2          66          2          90
TIELOx1, TIEHIx1       1 each     66          1 each     90
Total                  17         561         17         765
Share of 33,218 cells             1.7%                   2.30%
=====================  =========  ==========  =========  ============

The share lies within the target of 1% to 2.5%. The 45 groups take
100.4 um\ :sup:`2`.

Nine grid points over the SRAMs and the keep-out moved into the rows of
the column (``spare_moved_points.txt``), as listed below.

=====  =====  =====  =====  =====  =====  =====  =====  =====
c03r3  c04r3  c05r3  c03r4  c05r4  c03r5  c05r5  c03r6  c05r6
=====  =====  =====  =====  =====  =====  =====  =====  =====
3.78   8.64   11.88  2.70   7.56   2.70   8.64   5.40   10.80
=====  =====  =====  =====  =====  =====  =====  =====  =====

The distances are in um. Legalizing moved no spare cell. The floorplan
check measured the greatest distance from a placed logic cell to a
complete group on the final layout, within its limit of 22 um.

::

   PASS  spare-groups    45 complete groups of 17 cells, 765 spare cells, 0 incomplete groups, 0 unexpected names
   PASS  spare-distance  20.6 um from u_input_store.capture_even\[92\]$_DFF_P_ to the nearest of 45 groups, 33220 logic cells, limit 22.0 um
   PASS  spare-blockage  0 of 765 spare cells on a blockage, macro or halo

3 Clock taps
------------

The 45 spare gates tap 30 nets of the free register tree. For each tapped
net the worst hold slack at FF and setup slack at SS of its release 1.2
ends are listed below, before the spares on the extraction of release 1.2
and after them on the final layout (``make spare-tap-figures``,
``spare_taps.rpt``). The figures are in ps.

==================  =================  ====  =========  ========  ==========  =========
Tapped net          Groups             Ends  Hold       Hold      Setup       Setup
                                             before     after     before      after
==================  =================  ====  =========  ========  ==========  =========
clknet_leaf_17_clk  c00r0, c01r0       111   14.1       10.5      63.5        69.9
clknet_leaf_24_clk  c02r0              144   16.8       16.2      157.9       160.8
clknet_leaf_23_clk  c03r0              258   18.7       18.3      171.1       176.2
clknet_leaf_27_clk  c04r0              144   15.6       14.3      226.7       227.6
clknet_leaf_92_clk  c05r0              144   16.8       16.5      248.2       248.8
clknet_leaf_95_clk  c06r0              126   13.7       13.9      142.2       145.7
clknet_leaf_58_clk  c07r0, c08r0       132   13.6       10.4      220.8       231.8
clknet_leaf_60_clk  c09r0, c10r0       114   16.4       13.4      128.7       139.1
clknet_leaf_18_clk  c00r1              201   12.9       13.8      207.1       214.3
clknet_leaf_16_clk  c01r1, c02r2       108   15.1       15.1      240.7       252.0
clknet_leaf_14_clk  c02r1, c03r2,      138   14.7       14.7      234.6       248.8
                    c03r3
clknet_leaf_22_clk  c03r1              117   12.8       13.2      163.8       164.7
clknet_leaf_91_clk  c04r1              168   16.7       16.9      166.4       172.7
clknet_leaf_93_clk  c05r1              168   18.3       16.8      249.4       254.0
clknet_leaf_55_clk  c06r1              162   15.7       15.7      246.6       252.5
clknet_leaf_59_clk  c07r1, c07r2       123   15.2       13.3      243.7       253.7
clknet_leaf_61_clk  c08r1, c09r1,      126   14.4       14.4      246.2       259.5
                    c10r1
clknet_leaf_19_clk  c00r2              180   20.9       18.2      231.7       239.2
clknet_leaf_15_clk  c01r2, c04r2       66    16.9       16.9      260.7       270.8
clknet_leaf_53_clk  c05r2              174   15.5       15.5      212.6       219.4
clknet_leaf_54_clk  c06r2              108   16.3       16.2      199.3       205.7
clknet_leaf_62_clk  c08r2              108   18.7       18.6      189.8       196.8
clknet_leaf_64_clk  c09r2              108   19.4       21.8      241.0       246.7
clknet_leaf_65_clk  c10r2              108   15.9       15.2      197.4       205.7
clknet_leaf_32_clk  c04r3, c05r3,      162   15.0       15.0      204.3       218.1
                    c05r4
clknet_leaf_31_clk  c03r4, c04r4       129   15.1       15.2      223.8       234.5
clknet_leaf_51_clk  c03r5              99    15.8       15.8      172.6       180.0
clknet_leaf_49_clk  c04r5              144   18.0       16.3      212.5       218.4
clknet_leaf_52_clk  c05r5, c04r6,      108   20.5       19.6      173.0       185.0
                    c05r6
clknet_leaf_50_clk  c03r6              138   10.6       10.2      220.0       226.0
==================  =================  ====  =========  ========  ==========  =========

Hold got worse on 18 of the 30 nets, and no tapped net's ends fell below
the 10 ps margin at FF. Setup rose on every net, because the later capture
clock gives the release 1.2 paths into these ends more time. The spare
flip-flops' arrival against the release 1.2 registers is listed below.

::

   Corner Spare flip-flops              min     mean      max  reg min  reg max
   slow   90, to mean -4.5            256.5    263.7    274.0    253.1    277.9
   fast   90, to mean -3.2            147.2    151.4    157.9    143.2    160.6
   PASS: all 90 spare flip-flops inside the register spread at SS and FF; 0 tapped nets below the hold margin

These figures were taken on the layout of ad1e8d1 and taken again on that
of spare-1, with equal results. A first tap choice without the wire term
added up to 11 fF of wire to one leaf net. On clknet_leaf_91_clk, 8 fF of new wire moved the clock of the registers below that net, u_config.gains[422] among them, by 10.6 ps at SS (274.7 to 285.3 ps). The choice now counts 3 per um from the gate to
the net's nearest sink (finding R33 of the design review).

4 Repair
--------

After routing, two ends held 8.5 ps at FF, under the 10 ps margin of the
repair stage.

::

   before hold WNS, FF                          8.5 ps
   hold ends below margin before                 2
   [INFO RSZ-0032] Inserted 2 hold buffers.
   after hold WNS, FF                          10.2 ps

The repair added ``spare_fix_hold6868`` ahead of
``u_input_stream.data[7]$_DFFE_PP_/D`` and ``spare_fix_hold6869`` ahead of
``u_input_stream.s_axis_tready$_SDFF_PP0_/D``, both ``BUFx2``. Both ends
capture input port paths, and their timing reports at FF, on release 1.2
and on the spare layout, give the cause. The capture clock of these ends
lies under ``clknet_leaf_17_clk``, which the gates of c00r0 and c01r0 tap,
and its two buffers became slower, as listed below. The input delay is
counted from the register that the constraints take as the port budget's
reference. That register changed with the new arrival mean, from
``g_pass[0].u_pass_store.write_even[101]`` to
``g_pass[0].u_correction_pass.g_estimate[0].estimate[0][13]``, which moved
the input launch 3.7 ps earlier.

=====================================  ===========  ===========
Item at FF                             Release 1.2  Spare layout
=====================================  ===========  ===========
``clkbuf_leaf_17_clk``, fanout, delay  6, 23.0 ps   8, 24.9 ps
``clkbuf_leaf_78_clk``, delay          23.8 ps      26.2 ps
Capture clock of ``data[7]``           164.8 ps     169.2 ps
Input launch (reference register)      141.8 ps     138.1 ps
=====================================  ===========  ===========

The tap choice on placement estimates did not see this loss. A better tap
for these gates was not searched on the routed layout, so the two repair
cells stand and the search stays open.

5 What the revision changed
---------------------------

The figures of the frozen check (run spare-2) and of the stages are listed
below.

==========================================  =====================================
Figure                                      Spare layout
==========================================  =====================================
Cells of release 1.2 moved                  0
Cells of release 1.2 resized                0
Cells removed                               0 (fill aside)
Cells added                                 767, 765 spare cells and 2 repair
                                            cells
Nets routed again                           213 (frozen check), 165 and 4 in the
                                            stages
Fill removed and inserted again             320,975 and 317,550
Placement, logic, clock tree, pins, pin     0 changes each
order, outline
==========================================  =====================================

The frozen check of spare-2 failed on its except list alone.

::

   FAIL  listed  1 frozen.except names that match no change: FILLER_*

The check leaves fill out, so an entry for it matches no change. The entry
was removed, which the configuration's comment gives, and spare-3 passed.

::

   PASS  listed         0 frozen.except names that match no change
   PASS  cells_moved    0 (at most 0)
   PASS  cells_resized  0 (at most 0)

6 Figures
---------

The figures of the spare layout are listed below beside those of release
1.2. The sign-off figures come from spare-2 and, for release 1.2, from the
rows of ``meltwater_eco1`` in ``runs/signoff.csv`` and the release 1.2
record (run signoff-15). Hold cells are counted in the final netlists as
the ``BUFx2`` and ``BUFx4`` instances named ``hold*``. SLVT share and
register fanout come from the own cell check of each final layout.

==========================================  =====================  =====================
Figure                                      Spare layout           Release 1.2
==========================================  =====================  =====================
Setup slack at SS, sign-off                 +48.7 ps               +48.7 ps
Hold slack at FF, sign-off                  +9.8 ps                +10.5 ps
Setup at SS and hold at FF, final stage     +42.9 and +10.2 ps     +42.9 and +10.6 ps
Hold cells (``hold*``)                      1,640                  1,640
Repair buffers (``eco1_``, ``spare_fix_``)  6 and 2                6
Standard-cell area                          6,152.5 um2            6,052.0 um2
Power in the workload, TT                   55.50 mW               55.37 mW
SRAMs in it                                 36.88 mW               36.88 mW
Logic power                                 18.62 mW               18.49 mW
Static IR drop, VDD and VSS                 0.82%, 0.67%           0.82%, 0.67%
SLVT share                                  2,886 of 33,985,       2,886 of 33,218,
                                            8.49%                  8.69%
Register fanout, worst                      23                     23
Standard cells after routing                33,985                 33,218
Wire length                                 302,400 um             301,133 um
Timed endpoints                             49,866                 49,866
Register insertion mean, SS and FF          268.2 and 154.6 ps     267.5 and 154.2 ps
Register spread, SS and FF                  24.8 and 17.4 ps       21.6 and 17.4 ps
SRAM clock pins against the mean, SS        -113.0 to -102.0 ps    -112.3 to -101.3 ps
SRAM clock pins against the mean, FF        -58.3 to -47.0 ps      -57.9 to -46.6 ps
Stage share, final                          83.8% to 87.9%         83.8% to 87.9%
Latency margin, quad rate                   41 beats, 100%         41 beats, 100%
Mutants, all and control                    90%, 90%               27 of 30, 18 of 20
==========================================  =====================  =====================

The cell area grew by 100.5 um\ :sup:`2`, the 45 groups and the two repair
cells. The router left 0 violations, and the DRC deck found 0 on the 74
of 368 windows that sign-off draws. The hold cells of release 1.2 are
unchanged, and with the repair
buffers the layout holds 1,648 of the 2,000 allowed. Sign-off hold at FF
lies 0.4 ps below the repair margin and above the target of 0. The
latest register at SS arrives 3.2 ps later than on release 1.2 (277.9
against 274.7 ps), which widens the spread to 24.8 ps.

The views other than the LEF, pin order and latency were renewed from the
spare layout (``views/spares``). The LEF, pin order and latency view were
built again equal, byte for byte, to those of release 1.2. The view checks
passed, with a minimum period of 898.11 ps at SS and 521.83 ps at FF and
``clk`` to ``m_axis_tvalid`` of 434.18 to 459.03 ps at SS and 238.61 to
248.10 ps at FF.

7 Own checks
------------

Every own check of the spare layout passed: the floorplan and scan targets
(90 spare flip-flops left out of the chains and 135 spare enables tied
low, both listed by prefix, chains equal to the record of release 1.2),
SLVT share and register fanout on the placed and final DEF, the stage
share placed and final, the clock figures with the SRAM window, the tap
figures, unconstrained ends (0 outside the spares), the scan shift of the
spare netlist with the chain record of release 1.2 (2,226 bits over 8
chains, 0 wrong) and the equivalence of the spare netlist with the RTL of
release 1.2. The faults of the checks are listed below with their results.

==========================================  ===============================================
Fault                                       Result
==========================================  ===============================================
group c10r1 deleted                         spare-distance FAIL, 26.2 um from ``hold5415``
cell ``spare_c05r1_xor`` deleted            spare-groups FAIL, c05r1 incomplete
``spare_c01r1_nand0`` moved into the        keepout-cells and spare-blockage FAIL
keep-out
clock pin of ``u_interpolator.across_sum``  unconstrained ends FAIL, 4 ends outside the
``[9]`` freed                               spares
==========================================  ===============================================

8 Not checked, or open
----------------------

- Spare-3 ran the frozen check and the goals only, and its goals step
  reported the three goals whose figures it does not measure (quad rate,
  latency margin, die area) as errors, so its verdict line reads FAIL.
  The whole sign-off of the release build (run signoff-19, release 1.4
  record) then gave SIGNOFF PASS with all five goals met.
- The own checks of spare-1 ran on the layout of ad1e8d1, before the tie
  nets were renamed; the tap figures were taken again on the layout of
  cbd3677. Signoff-19 ran every own check again on the release build,
  whose final DEF has the MD5 of spare-1 (850ef724), and each passed.
- The unconstrained-end check lists 0 spare ends, because the timer carries
  the tie constants and the spare data pins are no timing ends. Its listing
  by prefix has therefore not been exercised.
- The four-state, test enable, SRAM order and latency checks were not run
  on the spare layout. The revision changes no RTL or testbench, so the
  runs of release 1.2 (eco-four-state, eco-test-enable, eco-sram-order,
  eco-latency) stand for it.
- No better tap for the gates on ``clknet_leaf_17_clk`` was searched after
  routing (section 4).
- The SRAM has no layout in the platform, so power, IR drop and every
  figure through it are estimates, as in release 1.2.
