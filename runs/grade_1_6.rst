1.2 GHz speed grade (release 1.6)
=================================

Release 1.6 lays out the function of release 1.5 anew with ``clk`` at
833 ps, from a copy of the release 1.5 sources with the grade's own patch,
settings, constraints and layout hooks (Meltwater-IBP specification,
section 16). The runs below were made on 2026-12-25. The time at 833 ps
was sought in five steps, synthesis, threshold voltage, sizing, RTL and
clock, and each step was judged on the placed design before the next.

.. image:: ../doc/images/grade_1_6.png
   :width: 640
   :alt: The grade's routed layout with the spare cells in red

The picture (``make grade-picture``, drawn by ``flow/eco_picture.py``)
shows the cells of the routed layout in grey, the SRAMs in blue and the
765 spare cells in red. The groups stand in three rows in the logic band
and in the column between SRAMs 2 and 3, around the keep-out.

1 Runs
------

The runs are listed below. Run gspare-1 is the grade's first spare
placement.

==========  ==============================================  ==========================================
Run         Content                                         Result
==========  ==============================================  ==========================================
g16-syn941  release 1.5 netlist synthesized at 941 ps,      placed worst setup -66.8 ps before repair,
            placed at 833 ps with the grade's spares        +9.8 ps after, 14.89% SLVT
g16-base    release 1.5 RTL synthesized at 833 ps, layout   finish stage +24.5 ps SS, +10.9 ps FF,
            to GDS                                          1,507 hold cells
g16-write   the grade's RTL at 833 ps, layout to GDS,       finish stage +20.9 ps SS, +10.4 ps FF,
            views, own checks                               1,226 hold cells, every own check passes
gspare-1    first spare placement, 25% free rows, ties      39 groups, 30.8 um to a group, 975 tie
            open to tie repair                              cells added
eq-rtl-1    the grade's RTL against the release 1.5         equivalent
            netlist (``make grade-rtl-equivalence``)
eq-rtl-2    the same with ``quad_phase_odd`` loading        not equivalent
            ``take_phase == 3'd1``
so-grade-1  whole sign-off of the first baseline layout     28 passed, rebuilt and record failed
            (39 groups, ties split)
so-grade-2  whole sign-off of the final layout,             29 passed, faults failed (2 of 6)
            ``--record``
faults-1    ``signoff run --only faults`` after the faults  6 of 6
            named their range cases
base-power  g16-base rebuilt in a fresh clone, sign-off     final DEF equal to g16-base's, setup
            power and slack only                            +29.3 ps SS, hold +10.8 ps FF, 61.51 mW
==========  ==============================================  ==========================================

2 Baseline
----------

The baseline g16-base is the release 1.5 RTL synthesized at 833 ps and
laid out with the grade's settings, constraints and spare groups.
Synthesis gave 28,588 cells with 12.2% SLVT and met its own estimate by
13 ps. The placed design is summarized below.

::

   Cells (without taps)           31490
   Scan flip-flops                 9355
   Cell area                     5845.1 um2
   Utilization                     52.9 %
   Registers over 32 loads            0 (largest 19)
   Worst setup slack               17.0 ps
   WNS (setup, placed)              0.0 ps
   TNS (setup, placed)              0.0 ps

Before the repair after placement the worst setup slack at SS was
-60.7 ps, from ``u_interpolator.vertical_low[0][4]`` to
``u_interpolator.vertical_sum[10]``. The worst path of every stage class
of the placed design is listed below (stage share check).

===============================  =========  ========  =====  ===============================================================
Stage                            Registers  Path      Share  Launched at
===============================  =========  ========  =====  ===============================================================
interpolator vertical products   120        752.6 ps  90.4%  ``u_input_store.row3[2]``
interpolator vertical sum        12         731.2 ps  87.8%  ``u_interpolator.vertical_low[2][0]``
interpolator across products     120        735.2 ps  88.3%  ``u_interpolator.u_across_position.right_edge``
interpolator across sum          12         753.5 ps  90.5%  ``u_interpolator.across_low[1][0]``
interpolator diagonal products   128        754.6 ps  90.6%  ``u_interpolator.u_diagonal_position.right_next``
interpolator diagonal sum        48         746.0 ps  89.6%  ``u_interpolator.diagonal_low[2][5]``
noise differences and network    40         757.3 ps  90.9%  ``u_input_store.row2[4]``
noise network end                5          710.3 ps  85.3%  ``u_noise_estimator.u_sort.four4[2]``
output rounding                  64         722.6 ps  86.7%  ``g_pass[2].u_correction_pass.quad_out[2]``
pass 1 residual                  36         713.4 ps  85.6%  ``u_interpolator.quad[38]``
pass 1 upsample                  48         737.2 ps  88.5%  ``g_pass[0].u_correction_pass.u_up_position.right_edge``
pass 1 products                  120        710.9 ps  85.3%  ``g_pass[0].u_correction_pass.gain[6]``
pass 1 add back                  48         703.5 ps  84.4%  ``g_pass[0].u_correction_pass.product_high[0][3]``
pass 2 residual                  36         739.3 ps  88.8%  ``g_pass[0].u_correction_pass.quad_out[5]``
pass 2 upsample                  48         749.5 ps  90.0%  ``g_pass[1].u_correction_pass.u_up_position.right_edge``
pass 2 products                  120        745.2 ps  89.5%  ``g_pass[1].u_correction_pass.gain[7]``
pass 2 add back                  48         714.5 ps  85.8%  ``g_pass[1].u_correction_pass.product_high[0][3]``
pass 3 residual                  36         728.1 ps  87.4%  ``g_pass[1].u_correction_pass.quad_out[14]``
pass 3 upsample                  48         755.3 ps  90.7%  ``g_pass[2].u_correction_pass.u_up_position.row[2]``
pass 3 products                  120        740.8 ps  88.9%  ``g_pass[2].u_correction_pass.gain[3]``
pass 3 add back                  44         725.8 ps  87.1%  ``g_pass[2].u_correction_pass.product_low[0][5]``
===============================  =========  ========  =====  ===============================================================

Every stage uses 84.4% to 90.9% of the period, so no stage is idle to
take work from another.

3 Steps
-------

3.1 Synthesis at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

The first step synthesizes the release 1.5 RTL at 833 ps in place of
placing the netlist of 941 ps. The placed designs before and after are
compared below.

=====================================  =========================  =========================
Figure                                 Before (g16-syn941)        After (g16-base)
=====================================  =========================  =========================
Netlist                                release 1.5, synthesized   release 1.5 RTL,
                                       at 941 ps                  synthesized at 833 ps
Cells and SLVT at synthesis            28,354, 7.0%               28,588, 12.2%
Placed worst setup, before repair      -66.8 ps                   -60.7 ps
Placed worst setup, after repair       +9.8 ps                    +17.0 ps
Placed WNS and TNS                     0.0 and 0.0 ps             0.0 and 0.0 ps
SLVT share, placed                     14.89%                     10.15%
Placed cells (no taps), cell area      31,374, 5,814.8 um2        31,490, 5,845.1 um2
Setup at SS, finish stage              not measured               +24.5 ps
Hold at FF, finish stage               not measured               +10.9 ps
Hold cells                             not measured               1,507
Power in the workload                  not measured               61.51 mW (base-power)
=====================================  =========================  =========================

The netlist of 941 ps failed worst in the diagonal products of the
interpolator, from ``u_interpolator.u_diagonal_position.right_next`` to
``u_interpolator.diagonal_high[3][14]``, and placement repair met it with
14.89% SLVT. Synthesis at 833 ps chose SLVT cells itself, and the placed
design needed fewer, with 7 ps more slack after repair for 30.3 um2 more
cell area.

3.2 Threshold voltage
~~~~~~~~~~~~~~~~~~~~~

The SLVT share stayed well below the planned 28%, so the step made no
change, and the design after it is the design before it.

=====================================  =========================  =========================
Figure                                 Before (g16-base)          After (g16-base)
=====================================  =========================  =========================
SLVT share at synthesis                12.2%                      12.2%
SLVT share, placed                     10.15%                     10.15%
SLVT share, final                      12.40%                     12.40%
Placed WNS and TNS                     0.0 and 0.0 ps             0.0 and 0.0 ps
Hold cells                             1,507                      1,507
=====================================  =========================  =========================

3.3 Sizing and buffering
~~~~~~~~~~~~~~~~~~~~~~~~

The repair after placement, after the clock tree and in the ECO stage ran
as released. The replicated advance and edge-select registers of the RTL
kept every register output under 32 loads, so the step made no change.

=====================================  =========================  =========================
Figure                                 Before (g16-base)          After (g16-base)
=====================================  =========================  =========================
Register fanout, placed and final      19 and 22                  19 and 22
Setup repair cells after the tree      92                         92
ECO cells, setup ends below 60 ps      620, 269 to 235            620, 269 to 235
Setup at SS, ECO stage in and out      +18.4 and +24.5 ps         +18.4 and +24.5 ps
=====================================  =========================  =========================

3.4 RTL
~~~~~~~

The write data paths began at one select register per store, which drove
the write-data selects of both SRAMs of its pair (240 pins). The grade's
patch copies the select per SRAM (specification, section 16.8). The
designs before and after are compared below.

=====================================  =========================  =========================
Figure                                 Before (g16-base)          After (g16-write)
=====================================  =========================  =========================
Cells and flip-flops at synthesis      28,588, 9,355              28,871, 9,359
SLVT at synthesis                      12.2%                      11.9%
Placed worst setup, before repair      -60.7 ps                   -2.6 ps
Placed worst setup, after repair       +17.0 ps                   +34.4 ps
Placed WNS and TNS                     0.0 and 0.0 ps             0.0 and 0.0 ps
Setup at SS, finish stage              +24.5 ps                   +20.9 ps
Hold at FF, finish stage               +10.9 ps                   +10.4 ps
SLVT share, placed and final           10.15% and 12.40%          9.35% and 10.50%
Placed cell area                       5,845.1 um2                5,855.5 um2
Standard cells, final                  34,304                     33,434
Hold cells                             1,507                      1,226
Write data, setup at SS                +80.9 ps                   +117.7 ps
Write class, setup at SS               +70.5 ps                   +74.4 ps
ECO cells                              620                        0
Power in the workload                  61.51 mW (base-power)      61.05 mW (so-grade-2)
Logic power (less the SRAMs)           21.50 mW                   21.03 mW
Sign-off setup SS, hold FF             +29.3, +10.8 ps            +24.5, +10.3 ps
=====================================  =========================  =========================

The write data gained 36.8 ps. The class is now bound by the address from
``u_control.column[5]`` to ``addr_in[7]`` of ``u_input_store.u_sram_lower``,
which the copies do not touch. The placed design needed less repair, and
the final layout has 870 fewer cells and 281 fewer hold cells. The finish
stage of g16-write keeps 3.6 ps less setup than that of g16-base, because
its ECO stage added no cell. It found 363 ends below its 60 ps margin at
+20.8 ps and left them, where that of g16-base added 620 cells for 269
ends.

3.5 Clock
~~~~~~~~~

The SRAM clock window of releases 1.1 to 1.5 stays, and setup holds
without useful skew, which was not derived again. The step made no change
to g16-write, whose clock figures on the final layout are listed below.

=====================================  =========================  =========================
Figure                                 Before (g16-write)         After (g16-write)
=====================================  =========================  =========================
SRAM clock pins against the mean, SS   -109.0 to -97.3 ps         -109.0 to -97.3 ps
SRAM clock pins against the mean, FF   -56.9 to -44.8 ps          -56.9 to -44.8 ps
Insertion mean, SS and FF              262.5 and 152.0 ps         262.5 and 152.0 ps
Register spread, SS and FF             18.9 and 16.9 ps           18.9 and 16.9 ps
Setup at SS and hold at FF, finish     +20.9 and +10.4 ps         +20.9 and +10.4 ps
=====================================  =========================  =========================

Every SRAM clock pin lies inside the window (-135 to -80 ps at SS, -70 to
-40 ps at FF).

4 Worst paths of the final layout
---------------------------------

The worst setup ends of the final layout at SS are listed below with the
stage of each (class report of g16-write, on the finish stage's
extraction).

=======  ============================================================  ===================================================  ==============================
Slack    Launched at                                                   Captured at                                          Stage
=======  ============================================================  ===================================================  ==============================
20.9 ps  ``u_input_store.row2[7]``                                     ``u_interpolator.vertical_high[1][14]``              interpolator vertical products
21.6 ps  ``u_noise_estimator.left_below[2]``                           ``u_noise_estimator.u_sort.four5[0]``                noise differences and network
21.9 ps  ``u_interpolator.u_across_position.right_edge``               ``u_interpolator.across_high[2][14]``                interpolator across products
23.0 ps  ``g_sample_delay[1].u_sample_delay.g_slice[0].stage[10][0]``  ``g_pass[1].u_correction_pass.residual[0]``          pass 2 residual
23.6 ps  ``u_noise_position.row[2]``                                   ``u_noise_estimator.u_sort.four6[1]``                noise differences and network
26.3 ps  ``g_pass[2].u_correction_pass.upsampled[2][0]``               ``g_pass[2].u_correction_pass.product_high[2][15]``  pass 3 products
28.1 ps  ``g_pass[0].u_correction_pass.upsampled[2][0]``               ``g_pass[0].u_correction_pass.product_high[2][14]``  pass 1 products
28.3 ps  ``g_pass[1].u_correction_pass.upsampled[3][0]``               ``g_pass[1].u_correction_pass.product_high[3][14]``  pass 2 products
=======  ============================================================  ===================================================  ==============================

Each of them is an arithmetic stage that the RTL balanced to fill the
period, and each stage now uses 84.2% to 90.5% of 833 ps. The paths of the
interpolator and the passes run through chains of 5 to 11 full adders
(``FAx1``), mostly LVT. The noise network's paths are compare and select
logic, already about two thirds SLVT. In the timer the capture clock of
each path arrives 34 to 47 ps before its launch clock, mostly through the
5% derates on an insertion delay of about 262 ps, and the common clock
path gives 12 to 30 ps of that back. The ports, the SRAMs and the gates hold more. The
worst input port path keeps +120.7 ps, the output ports +109.8 ps, the
SRAM outputs +378.1 ps, the write class +74.4 ps and the gate enables
+191.7 ps.

5 Write class and SRAM-input hold cells
---------------------------------------

The worst slack of each kind of SRAM input is listed below, setup at SS
and hold at FF in ps, beside release 1.5 at 941 ps (``make
grade-sram-inputs`` and the same report on the final layout of release
1.5).

=============  =====  ==================  ==================  ==================
Input          Pins   Release 1.5,        g16-base,           g16-write,
                      941 ps              833 ps              833 ps
=============  =====  ==================  ==================  ==================
write data     1,024  +142.5 / +24.7      +80.9 / +26.1       +117.7 / +25.5
address        64     +105.8 / +53.5      +70.5 / +49.6       +74.4 / +48.1
write strobe   8      +283.7 / +45.4      +210.5 / +53.3      +212.5 / +39.6
enable         8      +160.0 / +66.9      +146.3 / +46.7      +112.0 / +62.6
=============  =====  ==================  ==================  ==================

The write class keeps +74.4 ps, against about -2 ps had the paths of
release 1.5 (+105.8 ps at 941 ps) stayed as they were. The hold cells on
the SRAM inputs and the hold of those inputs estimated with every hold
cell removed, on placement estimates, are listed below (class reports).

======================================  ===========  ========  =========
SRAM inputs                             Release 1.5  g16-base  g16-write
======================================  ===========  ========  =========
Hold cells                              8            140       128
Worst hold at FF without hold cells     -0.3 ps      -6.4 ps   -8.5 ps
Ends below 0 ps without hold cells      2            40        56
Ends below 12 ps without hold cells     160          200       231
Worst hold at FF, final layout          +24.7 ps     +26.1 ps  +25.5 ps
======================================  ===========  ========  =========

At 833 ps more SRAM inputs fall below the repair margin without hold
cells than at 941 ps, and the window stays where it is, so the SRAM input
class takes 128 cells against 8. It stays within its budget of 300.

6 Spare placement
-----------------

The spare groups are placed by the grade's hook before global placement.
The first placement (gspare-1) used grid cells with at least 25% free row
area and left the tie inputs to tie repair. It gave 39 groups of 17 cells,
663 cells, and tie repair then gave every tied input a tie cell of its
own, 975 added cells. A logic cell in the SRAM row lay 30.8 um from the
nearest group, over the limit of 22 um. Two fixes followed.

* The tie cells and tie nets of each group are kept from tie repair
  (``dont_touch``), so the group keeps its two tie cells.
* A grid cell takes a group when at least 5% of its area is free row
  sites. The grid cells beside SRAMs 2 and 3 and the keep-out then get
  groups as well, 45 in all.

The record of the hook gives each group's free row share, centre and
greatest cell distance from the centre. The groups with the least free
area are those beside the keep-out and SRAM 3, for example these.

::

   c04r3     0.12     92.84    75.33   9.16
   c05r3     0.06    113.00    75.33  10.34

The cells of the groups in the logic band lie within about 1 um of the
centre. The floorplan check of the final layout reads as follows.

::

   PASS  scan-chains            8 chains of 1169 to 1170 flip-flops, 90 spare flip-flops left out by prefix spare_, 0 problems
   PASS  scan-enable            9686 of 9686 scan and gate enables on scan_en, 0 inverted, 135 spare enables tied, listed by prefix spare_, 0 not tied low
   PASS  spare-groups           45 complete groups of 17 cells, 765 spare cells, 0 incomplete groups, 0 unexpected names
   PASS  spare-distance         20.5 um from _34892_ to the nearest of 45 groups, 32669 logic cells, limit 22.0 um
   PASS  spare-blockage         0 of 765 spare cells on a blockage, macro or halo

The 765 spare cells are 2.29% of the 33,434 standard cells of the final
layout, within the target of 1% to 2.5%.

7 Sign-off runs
---------------

So-grade-1 signed off the first baseline layout, with 39 groups and split
ties. It gave +20.7 ps of setup at SS, +9.9 ps of hold at FF, 61.22 mW
and 6,189.7 um2 of cells, and failed two checks that needed committed
files.

::

   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.committed: there is no file views/release_1_6/meltwater_ss.lib
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for meltwater_1200mhz: run once with --record, and commit it
   SIGNOFF FAIL meltwater_1200mhz (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The grade's views and its row of ``runs/signoff.csv`` are now committed.
So-grade-2 signed off the final layout with ``--record``. Every check but
the faults passed.

::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        15 of 15 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  gatesim      24 of 24 items passed, 391 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  faults       2 of 6 items passed, 91 s
           fail clear_without_effect: no item of bench went from pass to fail
           note: the project is over 3 GB, so its copies lack 384 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF FAIL meltwater_1200mhz (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Four faults (``clear_without_effect``, ``clear_leaves_pending``,
``read_without_pending`` and ``flush_rows_set``) were not seen to fail.
Sign-off builds each fault in a copy of the project, and a copy of a
build over 3 GB leaves out built files over 1 MB, among them the range
cases that the grade copy's generator writes. Without them the range runs
could not catch these faults. Each fault now names the four case files
(``needs``), and the faults alone then passed (faults-1).

::

   PASS  faults       6 of 6 items passed, 109 s

The faults ``hi_1023_block`` and ``lower_compare_le`` were caught by the
workload run and the other four by the range runs. The figures of
so-grade-2 are listed below beside release 1.5 (so-eco2-2).

=====================================  ===================  ===================
Figure                                 Release 1.6          Release 1.5
=====================================  ===================  ===================
Period                                 833 ps               941 ps
Setup slack at SS, functional          +24.5 ps             +48.7 ps
Hold slack at FF, both modes           +10.3 ps             +9.8 ps
Cell area                              6,133.95 um2         6,152.5 um2
Registers                              9,359                9,355
Power in the workload                  61.05 mW             55.52 mW
SRAMs in it                            40.01 mW             36.88 mW
Logic power                            21.03 mW             18.64 mW
Static IR drop                         0.61%                0.82%, 0.67%
Wire length                            292,888 um           304,118 um
Liberty minimum period, SS             812.07 ps            898.11 ps
Mutants, all and control               90%, 90%             90%, 90%
Lines and branches covered             100%, 100%           100%, 100%
Bench, gate-level bench                15 of 15, 24 of 24   15 of 15, 24 of 24
Latency margin, quad rate              41 beats, 100%       41 beats, 100%
=====================================  ===================  ===================

So-grade-2 also gave +2,582.7 ps of setup at SS in the shift mode,
33,434 placed cells with 28,862 logic cells, a utilization of 53.7%,
4.94 mW of clock power and 1.11 mW of leakage, a clock latency of
262.9 ps at SS and 152.5 ps at FF, 19.4 ps of clock skew and 9.8 ps of
port skew. The router left 0 violations, and the DRC deck found 0 in the
windows it ran on.

8 Own checks
------------

Every own check passed on the final layout of g16-write and on the
grade's RTL. They are listed below with their results.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Floorplan and scan targets  utilization 53.7%, outline, keep-out, pins, SRAM row, chains
                            of 1,169 to 1,170 flip-flops, the spare items of section 6
SLVT share, fanout          9.35% placed, 10.50% final, worst 26 and 27 loads
Stage share                 every stage at 697.3 ps (83.7%) or more placed and 701.8 ps
                            (84.2%) or more final
Clock figures               every SRAM clock pin inside the window at SS and FF
Unconstrained ends          none outside the spares, 0 spare ends listed
Four-state reset            3,220 cycles, 0 with an unknown control output
Test enable                 110 words read back, 0 errors
SRAM order                  pass
Latency                     4,903 beats
Scan shift                  2,049 bits through 8 chains, 0 wrong
Equivalence                 the final netlist equal to the grade's RTL, and the grade's
                            RTL equal to the release 1.5 netlist (eq-rtl-1)
==========================  ===============================================================

9 What failed or was not checked
--------------------------------

- So-grade-2 failed on the faults alone, and after their fix only the
  faults were run again (faults-1) in this record. The whole sign-off of
  the grade passed in the release build (signoff-21, release 1.6 record).
- The ECO stage of g16-write left 363 ends below its 60 ps margin and
  added no cell. Why it added none was not examined.
- Run g16-syn941 was placed only, and no figure after placement was
  taken.
- Useful skew was not derived again for 833 ps, because setup holds
  without it.
- The spare flip-flops' clock arrival with their gate enabled was not
  measured, and the planted faults of the floorplan check were not run on
  the grade's layout. The unconstrained-end check lists 0 spare ends, so
  its listing by prefix has not been exercised.
- The sign-off RTL check rests 94 of 29,258 compare points on 20,000
  random cycles instead of a proof, and the mutation check's survivors
  were not tried for equivalence.
- The DRC deck ran on 74 of the die's 368 windows.
- The SRAM has a typical model only, so power, IR drop and every figure
  through an SRAM are estimates.
