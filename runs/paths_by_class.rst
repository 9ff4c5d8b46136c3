Classes 1: setup paths and hold cells of route 3 by class
=========================================================

Run classes-1 timed the final layout of route 3 (commit a47e2d9) by class
of path, with ``scripts/path_classes.tcl`` through ``make report-classes``
at the commit that adds this record. The layout was read from a copy of
route 3's flow folder. A build of a47e2d9 made for this run wrote the same
final DEF and SPEF (equal SHA-256), so the copy is that commit's layout.

The script opens ``6_finish.odb`` with both corners as the layout stages
do, reads the finish stage's SPEF into each corner, and times the
functional mode (``scan_en`` held at 0). Setup is read at SS and hold at
FF. Its worst figures are the flow's own, +42.1 ps setup and +10.2 ps hold.
Sign-off reads +48.4 ps and +8.6 ps from its own extraction, and was not
run here. The report took 5 s on four threads.

1. Classes
----------

A path is classed by its start and its end, as listed below.

==========================  ==========================================  ==============================
Class                       Start                                       End
==========================  ==========================================  ==============================
input port to register      input port other than ``clk``               D or SI pin of a flip-flop
register to output port     flip-flop                                   output port
SRAM output to register     SRAM (``rd_out``)                           D or SI pin of a flip-flop
register to SRAM input      flip-flop                                   SRAM input other than ``clk``
register to clock gate      flip-flop                                   enable of a clock gate
register to register        flip-flop                                   D or SI pin of a flip-flop
==========================  ==========================================  ==============================

Register to register paths are split by unit. A unit is the top-level
instance (``u_interpolator``, ``u_input_store``), or for a generate block
the block with its instance (``g_pass[1].u_correction_pass``,
``g_pass[1].u_pass_store``, ``g_sample_delay[2].u_sample_delay``). The six
reset and noise-shift registers at the top level form the unit ``top``.
A path between two units is said to cross and is classed by the unit it
leaves. Scan chains are stitched by location, so an SI pin fed from a
neighbour in another unit also counts as a crossing end. Each class gets
its own search (``find_timing_paths`` from its starts to its ends), so its
worst path is found even where a path of another class is worse at the
same end. No path runs from an input port or SRAM to an SRAM or output
port, or from an input to an output.

2. Worst setup endpoints at SS
------------------------------

The 20 worst setup endpoints fall into six groups, listed below. Every one
is a register to register path. The worst, and seven of the 20, cross
from the input store into the noise estimator's sort network.

==============================================  ====  ==============  ================================================
Class                                           Ends  Slack (ps)      Endpoints
==============================================  ====  ==============  ================================================
crossing, ``u_input_store`` to                  7     +42.1 to +51.8  ``u_sort.four6[0..2]``, ``four5[0..2]``,
``u_noise_estimator``                                                 ``four2[1]``, from ``row3[8]`` and ``row3[0]``
``g_pass[2].u_correction_pass``                 3     +43.2 to +52.7  ``upsampled[3][10]``, ``product_low[3][15..16]``
``u_noise_estimator``                           4     +49.6 to +51.8  ``u_sort.four1[0,2]``, ``four2[0,3]``
``g_pass[1].u_correction_pass``                 1     +52.2           ``quad_out[47]``
``g_pass[0].u_correction_pass``                 3     +53.0 to +53.6  ``product_low[3][14]``, ``product_low[2][15..16]``
``u_interpolator``                              2     +53.0 to +53.1  ``diagonal_high[2][14..15]``
==============================================  ====  ==============  ================================================

3. Worst setup path of each class
---------------------------------

The worst path of each class at SS is given below, with the number of
endpoints whose own worst path is of that class. Register to register
classes at +100 ps or less are listed. Every other one is at +105.8 ps or
more, the insides of the pass stores at +192.1 ps and up and that of
``u_config`` at +282.9 ps.

========================================================  ==========  =====  ===================================================
Class                                                     Slack (ps)  Ends   Worst path
========================================================  ==========  =====  ===================================================
input port to register                                    +218.2      36     ``s_axis_tvalid`` to ``u_input_stream.advance[6]``
register to output port                                   +166.7      77     ``u_output_stream.m_axis_tdata[3]`` to its port
SRAM output to register                                   +298.2      182    ``u_input_store.u_sram_upper`` to
                                                                             ``u_input_store.write_lower_slot[3][10]``
register to SRAM input                                    +96.0       1,040  ``u_control.phase[0]`` to
                                                                             ``u_input_store.u_sram_upper`` ``wd_in[19]``
register to clock gate                                    +343.4      13     ``reset_unit[1]`` to ``u_config.g_gain_bank[9]``
``u_input_store`` to ``u_noise_estimator`` (crossing)     +42.1       159    ``row3[8]`` to ``u_sort.four6[0]``
``g_pass[2].u_correction_pass``                           +43.2       736    ``u_up_position.right_edge`` to ``upsampled[3][10]``
``u_noise_estimator``                                     +47.1       99     ``middle_right_edge`` to ``u_sort.four6[0]``
``g_pass[1].u_correction_pass``                           +52.2       690    ``product_high[3][3]`` to ``quad_out[47]``
``g_pass[0].u_correction_pass``                           +53.0       729    ``gain[1]`` to ``product_low[3][14]``
``u_interpolator``                                        +53.0       894    ``u_diagonal_position.right_edge`` to
                                                                             ``diagonal_high[2][14]``
``u_interpolator`` to ``g_pass[0]`` (crossing)            +54.0       86     ``quad[3]`` to ``residual[5]``
``g_pass[0]`` to ``g_pass[1]`` (crossing)                 +60.1       190    ``quad_out[24]`` to ``residual[0]``
``u_noise_position`` to ``u_noise_estimator`` (crossing)  +61.8       7      ``row[1]`` to ``u_sort.four2[3]``
``g_pass[1]`` to ``g_pass[2]`` (crossing)                 +66.2       211    ``quad_out[12]`` to ``residual[9]``
``g_pass[n].u_pass_store`` to ``g_pass[n]`` (crossing)    +71.1       178    ``stored_residual[1]`` to ``upsampled[3][10]``
                                                                             (pass 1, +80.1 and +97.1 ps for passes 2 and 3)
========================================================  ==========  =====  ===================================================

A few lines of each main class's worst path follow, from the path report
of the run. Times are in ps. The register to SRAM path ends in a chain of
seven hold cells (246 ps), after four buffers of 24 to 32 loads each on
the fanout of ``u_control.phase[0]``.

.. code-block:: text

   input port to register
        1    0.6    9.5   21.1  557.4 ^ input5502/Y (BUFx2_ASAP7_75t_L)
       20   15.8  101.4   71.4  666.9 ^ rebuffer5893/Y (BUFx2_ASAP7_75t_L)
                 61.8    8.6  827.7 ^ u_input_stream.advance[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                              218.2   slack (MET)

   register to output port
        1   12.2  138.7   76.6  419.0 ^ rebuffer828/Y (INVx1_ASAP7_75t_SL)
        1   12.8   85.7   79.8  498.8 ^ output5545/Y (BUFx2_ASAP7_75t_L)
                       -420.0  671.2   output external delay
                              166.7   slack (MET)

   SRAM output to register
        4   12.1   12.1  239.8  422.6 v u_input_store.u_sram_upper.u_macro/rd_out[70] (fakeram_256x128)
        2   14.5  125.7   68.3  720.0 v rebuffer5415/Y (INVx1_ASAP7_75t_SL)
                              298.2   slack (MET)

   register to SRAM input
       32   22.3   96.5   73.8  646.7 ^ rebuffer3667/Y (BUFx3_ASAP7_75t_L)
        1    2.0   15.7   41.3  720.1 v hold6413/Y (BUFx4_ASAP7_75t_L)
        1   10.7   54.8   42.8  925.1 v hold6419/Y (BUFx2_ASAP7_75t_L)
                       160.4 1101.4   clock network delay (propagated)
                              96.0   slack (MET)

   register to register, u_input_store to u_noise_estimator
                       192.7  192.7   clock network delay (propagated)
        1    0.6   18.1   13.8 1030.6 ^ _71057_/Y (AOI21x1_ASAP7_75t_L)
                       166.6 1107.6   clock network delay (propagated)
                        18.7 1096.2   clock reconvergence pessimism
                               42.1   slack (MET)

4. Hold cells
-------------

The hold repair names its buffers ``hold<n>``, and the final layout holds
5,617 of them (4,365 BUFx2 and 1,252 BUFx4). The tree stage placed 5,604,
of which 5,284 came from its hold repair and 320 from the hold pass inside
its setup repair. Global route added none and the ECO added 13.

A chain is a hold cell whose driver is not a hold cell, with the hold cells
it drives directly or through other hold cells. A chain serves the timing
endpoints reached from it, through logic where a hold cell drives logic.
Each hold cell is counted once, under the class of the endpoints its chain
serves, or as mixed where the chain reaches more than one class. The
final layout has 2,740 chains of one to eight cells, counted below by
class.

===========================  ======  ======  =============  =========
Endpoint class               Cells   Chains  Through logic  Endpoints
===========================  ======  ======  =============  =========
SRAM input                   3,826   1,005   213            990
scan input (SI)              1,638   1,621   1              1,638
D pin                        44      43      0              118
mixed, D pin and SRAM input  92      54      54
mixed, D pin and SI          17      17      17
output port                  0       0       0              0
Total                        5,617   2,740
===========================  ======  ======  =============  =========

The hold slack that each class would have without its hold cells was
measured in the same session. Every hold cell was removed from the
database in memory (``remove_buffers`` on the 5,617 instances, all of which
went), and the design was timed on placement estimates before and after,
because the extracted parasitics do not cover the nets that the removal
joins. The results at FF, with setup at SS on the same estimates, are
listed below. The last two hold columns count the ends below 0 and below
the tree stage's 12 ps margin without hold cells.

=================  ==========  ========  ===========  ===========  ===========  ==========  ==========
Endpoint class     Hold,       Hold,     Hold, est.,  Ends < 0     Ends < 12    Setup,      Setup,
                   extracted   est.      without      without      without      est.        est.,
                                                                                            without
=================  ==========  ========  ===========  ===========  ===========  ==========  ==========
SRAM input         +16.2       +18.8     -44.7        711          938          +60.9       +191.9
scan input (SI)    +10.2       +11.4     -12.5        21           1,630        +437.0      +480.4
D pin              +10.8       +12.0     +0.8         0            41           +38.7       +38.7
output port        +32.2       +31.8     +31.8        0            0            +166.1      +166.1
clock gate enable  +123.1      +129.7    +129.7       0            0            +321.9      +321.9
=================  ==========  ========  ===========  ===========  ===========  ==========  ==========

The worst end without hold cells is ``g_pass[2].u_pass_store.u_sram_odd``
``wd_in[19]`` at -44.7 ps. The tree stage's own summary read -42.9 ps
(TNS -12,078.6 ps) before its hold repair, at ``wd_in[2]`` of the same
SRAM, and the repair log found 2,537 ends under its margin. The method
agrees with the stage within 2 ps. Its limits are these: the estimates are
not the extraction (2.6 ps apart on SRAM inputs with the hold cells in),
the setup repair's resizing stays in, a removed chain takes its wire detour
with it, the 13 ECO cells were sized for extracted wires, and the tree
stage timed hold with the scan enable free where this run holds it low.

The scan inputs hold 29% of the hold cells, though without them only 21
SI ends would miss hold at 0 ps. The rest of their 1,638 cells serve the
12 ps margin alone. No D end would miss at 0 ps either, so the D-pin cells
serve the margin too.

5. Fall of setup slack from route 1 to route 3
----------------------------------------------

Both commits were built again, each in a folder of its own on four cores,
and both reproduced their recorded figures (route 1 +65.2 ps final). The
stage summaries of the two builds are compared below, with the flow's
worst setup slack at SS.

=====================================  ========  ========  ========
Point                                  Route 1   Route 3   Change
=====================================  ========  ========  ========
Placed, ideal clock                    +47.6     +48.1     +0.5
After the tree and SRAM hookup         +24.3     +30.1     +5.8
After setup and hold repair            +58.7     +38.7     -20.0
Global route                           +40.4     +33.4     -7.0
Before the ECO, extracted              n/a       +42.1
Final, extracted                       +65.2     +42.1     -23.1
Sign-off                               +72.1     +48.4     -23.7
Clock buffers                          635       370
SLVT cells, placed                     1,994     2,311
SLVT cells after the tree stage        3,035     2,184
Hold cells after the tree stage        4,342     5,604
=====================================  ========  ========  ========

The slack was lost in the tree stage's setup repair. Route 3 entered the
repair 5.8 ps ahead and left it 20.0 ps behind. Between the repaired
point and the final one the register to register classes of both routes
moved by 11 ps or less, so the global route figure of route 1 (set by
``u_output_stream.m_axis_tdata[5]``) is the outlier, not the final one.

The worst path of each class at the two points is compared below (ps).
Every arithmetic unit lost 19 to 37 ps. The pass 2 store, route 1's weak
unit, gained.

==========================================  ==========  ==========  ==========  ==========
Class                                       Route 1,    Route 3,    Route 1,    Route 3,
                                            repaired    repaired    final       final
==========================================  ==========  ==========  ==========  ==========
input port to register                      +184.3      +169.7      +216.3      +218.2
register to output port                     +190.5      +166.1      +199.9      +166.7
SRAM output to register                     +270.2      +267.7      +316.4      +298.2
register to SRAM input                      +112.9      +60.9       +125.2      +96.0
``u_input_store`` to ``u_noise_estimator``  +62.4       +42.3       +65.3       +42.1
``u_noise_estimator``                       +85.6       +48.4       +84.5       +47.1
``g_pass[0].u_correction_pass``             +64.1       +49.2       +72.0       +53.0
``g_pass[1].u_correction_pass``             +77.2       +52.4       +82.3       +52.2
``g_pass[2].u_correction_pass``             +58.7       +38.7       +65.2       +43.2
``u_interpolator``                          +67.3       +48.4       +72.5       +53.0
``u_interpolator`` to ``g_pass[0]``         +129.7      +43.1       +138.3      +54.0
``g_pass[2].u_pass_store``                  +81.5       +194.2      +83.3       +196.2
==========================================  ==========  ==========  ==========  ==========

The worst paths into the same endpoints on the final layouts are taken
apart below. Data is the data path delay from the launching clock pin,
skew is the launch clock latency less the capture latency, and SLVT counts
the SLVT cells among the cells of the path.

===================================================  ==============  ==============  ===========  ===========
Endpoint                                             Slack (ps)      Data (ps)       Skew (ps)    SLVT cells
===================================================  ==============  ==============  ===========  ===========
``u_noise_estimator.u_sort.four6[0]``                +93.8 / +42.1   785.2 / 837.9   29.0 / 26.1  26/29, 13/27
``g_pass[2].u_correction_pass.upsampled[3][10]``     +90.2 / +43.2   781.4 / 834.8   24.9 / 27.0  4/18, 2/19
``g_pass[1].u_correction_pass.residual[0]``          +123.0 / +60.1  739.8 / 819.7   31.1 / 27.7  16/21, 4/22
``g_pass[2].u_correction_pass.product_low[3][15]``   +65.2 / +52.1   802.9 / 814.9   26.7 / 28.1  2/19, 5/23
``u_interpolator.vertical_low[1][13]``               +65.3 / +73.1   803.5 / 796.9   30.6 / 29.9  8/25, 6/25
===================================================  ==============  ==============  ===========  ===========

The first figure of each pair is route 1, the second route 3. The clock
is not the cause, since the skew on these paths differs by 3.4 ps at most
and route 3 takes as much reconvergence credit or more. Hold cells are not
the cause either, since none lies on these paths in either route. On the
three paths that lost most, the data path is 53 to 80 ps slower in route 3
with half the SLVT cells or fewer, after a repair that left 127 fewer SLVT
cells than placement where route 1's added 1,041.

The repair logs show the mechanism. Route 1's setup repair only resized
cells (1,743, 1,217 of them by threshold), and its finishing row, which
sizes all cells together, raised its worst slack from +22.4 to +55.6 ps.
Route 3's repair kept two buffering rows (106 buffers removed, 56
inserted, 2,467 cells resized, 411 of them down) and its finishing row
gained nothing (+37.2 ps before and after). To find what turned the repair,
route 3's tree stage was run in scratch folders on each placed database,
with and without the fanout bar (a scratch hook raised the limit to
100,000 in that stage only). The results follow.

===================  ==================  =================  ==========  ==========  ========  ==============
Placed database      Tree stage scripts  Fanout bar         Clock       Tree        Repaired  Finishing row
                                         in the tree stage  buffers     (ps)        (ps)
===================  ==================  =================  ==========  ==========  ========  ==============
route 1              route 1             no                 635         +24.3       +58.7     kept, +33.3
route 1              route 3             yes                482         +36.5       +46.5     taken back
route 1              route 3             no                 367         +21.9       +63.5     kept, +41.7
route 3              route 3             yes                370         +30.1       +38.7     no gain
route 3              route 3             no                 373         +29.0       +31.6     taken back
===================  ==================  =================  ==========  ==========  ========  ==============

The repair gains 33 to 42 ps only where its finishing row is kept. On
route 1's placement the fanout bar alone decides that (+46.5 ps with it,
+63.5 ps without). On route 3's placement the finishing row gains nothing
with or without the bar, so the placed database of route 3, with its port
buffers placed by detailed placement under the bar, blocks it as well.
Route 2, which had no bar but placed the port buffers, was already at
+37.8 ps (record of routes 2 and 3, section 4), which agrees. The cause is
the repair's response to these inputs, and no single change of the flow
accounts for all of it. The higher hold margin (12 ps) acts after the
setup repair and cost the worst path nothing at the tree stage.

The register to output port class lost 33 ps for a plainer reason. Route 1
added its port buffers in the tree stage as BUFx3 SLVT, and route 3 places
BUFx2 LVT in detailed placement. On ``m_axis_tdata[3]`` the last two stages
take 76.6 and 79.8 ps in route 3 against 36.9 and 43.1 ps in route 1. The
register to SRAM class lost 29 ps, and on ``wd_in[19]`` of the input
store's upper SRAM the capture clock arrives 16.8 ps earlier in route 3
(160.3 ps against 177.1 ps at SS).

6. Next changes by class
------------------------

The change that each class's figures point to, for area and power recovery
after the release, is given below. None of them was tried.

==========================  ===================================  ======================================================
Class                       Figures                              Next change
==========================  ===================================  ======================================================
register to SRAM input      3,826 hold cells (68%), 711 ends     Clock the SRAMs 45 to 60 ps ahead of the register mean
                            below 0 without them, setup +191.9   at FF, as section 9 of the specification intends. They
                            ps without them                      sit -1.1 to +20.6 ps against it now, and the setup
                                                                 room without hold cells pays for the skew.
scan input (SI)             1,638 hold cells, 21 ends below 0    Repair SI ends to a margin of their own near the 4 to
                            and 1,630 below 12 ps without them   6 ps that a flat top takes, or stitch neighbours on one
                                                                 leaf buffer. Most of these cells would go.
D pin                       44 cells and 109 mixed, none below   Same margin change. No D end needs a cell at 0 ps.
                            0 ps without them
register to register,       +42.1 to +53.6 ps, 96 SLVT cells     Keep their cells. Recover setup first by getting the
arithmetic units            below +50 ps                         tree stage's finishing resize back (section 5).
register to register,       +105 ps and more                     Resize down and LVT for SLVT. Of the 2,184 SLVT cells,
other units                                                      429 have +100 ps or more at their outputs.
SRAM output to register     +298.2 ps                            LVT for SLVT cells of the read paths, such as
                                                                 ``rebuffer5415`` on the worst.
input port to register      +218.2 ps                            None needed.
register to output port     +166.7 ps, port buffers BUFx2 LVT    None for area. The slack is large.
register to clock gate      +343.4 ps                            None, 13 ends.
==========================  ===================================  ======================================================

7. Runs and commands
--------------------

The builds and the report ran as listed below, each build on four cores by
``taskset`` (the flow sets eight threads in its settings) with two runs at
most side by side.

===========================================  ===========  ============================================
Run                                          Wall time    Result
===========================================  ===========  ============================================
Build of ea68230 (route 1), ``flow-final``   1 min 30 s   +65.2 ps setup, +5.3 ps hold, final
Build of a47e2d9 (route 3), ``flow-final``   1 min 46 s   final DEF and SPEF equal to route 3's copy
``make report-classes`` on route 3           5 s          class tables and path report, exit 0
Same report on both builds' tree databases   not timed    the repaired columns of section 5
Tree stage trials of section 5               17 s, first  three scratch folders
===========================================  ===========  ============================================

``BUILD_DIR`` alone does not move the layout, because the flow's folder
``FLOW_RESULTS`` defaults to ``build/flow`` and not to a folder under
``BUILD_DIR``. The builds therefore set both. The report rule reads the
layout as it stands and never rebuilds it. Commands, from the repository
root or a worktree::

    taskset -c 0-3 make BUILD_DIR=<build> FLOW_RESULTS=<build>/flow flow-final
    make report-classes FLOW_RESULTS=<route 3 flow folder>
    make report-classes FLOW_RESULTS=<build>/flow CLASSES_DB=<build>/flow/4_cts.odb CLASSES_SPEF=

The rule was seen to fail, with exit 2 from make, on a missing SPEF, on a
missing database, on the placed database (no cell matches the hold cell
pattern), and on constraints without a clock (no class has a path).

8. Read and not read
--------------------

Read:

* the final database, SPEF and every stage summary and log of route 3,
  and of the two builds made here
* the stage path reports (``*_ends_setup.rpt``) of both builds at the
  tree stage, global route and finish
* the setup and hold repair tables in the tree stage logs of both builds
  and of the four trials
* the records of route 1, routes 2 and 3 and the sign-off runs, and
  sections 2, 8 and 9 of the specification

Not read or not run:

* sign-off, so its +48.4 ps and +72.1 ps are taken from the records and
  its own extraction was not compared with the flow's
* the route 2 layout, which was not rebuilt
* the shift mode, and hold at SS
* the tool's reasons for keeping or taking back a repair row, which its
  log does not give
* the 13 ECO cells apart from the rest of the hold cells, and any power
  figure for the hold cells or the SLVT cells
* the setup and path figures of section 5 that split data delay, skew and
  SLVT count, which came from scratch sessions on the two final layouts
  and are not written by the script
