Recovery 1.1: clock gates, SRAM lead and hold cells
===================================================

Release 1.1 clocks every register group through its own clock gate, clocks
the SRAMs ahead of the registers from a branch of their own, renews the scan
order after the clock tree and repairs hold once, on global-route
parasitics. The reasons for reopening the RTL were the hold cells by class
of release 1.0 (paths_by_class, section 4) and its sign-off power report,
which put 13.2 mW in the flip-flops, 8,176 AO32 enable and reset gates in
front of their D pins and 5,617 hold cells in the layout.

The final layout is flow-11 (commits b10a1db and 3a3d6fc, the second
adding only a report). Its figures below are the sign-off command's from
signoff-10 where the command gives them, and the flow's own otherwise.
Release 1.0 was built again from its tag (final DEF equal to route 3's,
MD5 a239e368) and its power report was run on that build with the same
command (``--only power``), so both power columns come from one method.

1. Trials
---------

Every layout judged on the way is listed below. The gate runs use the
release 1.0 flow on the gated RTL. The flow runs up to flow-9 let the
placer choose the stream pin order, and flow-10 and flow-11 keep the pins
of release 1.0, as the release must. Hold cells are counted by the class
report on the final layout, setup and hold are the flow's final figures,
and the SRAM lead is the range of the eight SRAM clock pins against the
register mean at FF.

=========  =======  ======  ======  ======  ===========  ============================================================
Run        Commit   Hold    Setup   Hold    SRAM lead,   Change and finding
                    cells   (ps)    (ps)    FF (ps)
=========  =======  ======  ======  ======  ===========  ============================================================
gate-1     local    10,493  +29.5   +10.2   -13 to +25   gated RTL on the old flow: SRAM inputs took 6,011 hold
                                                         cells, and the SRAM write-data select took 528 ps of the
                                                         register to SRAM setup path
gate-2     local    9,368   +33.2   +10.2   -1 to +22    write-data select from a register: register to SRAM setup
                                                         room 118.8 to 222.2 ps without hold cells
flow-1     local    3,017   +41.7   +10.3   -43 to -26   SRAM branch from the port and scan order renewed after the
                                                         tree: scan input cells 3,405 to 354
flow-2     local    2,282   +42.2   +10.5   -43 to -31   hold repaired on global-route parasitics only: SRAM inputs
                                                         1,201 cells, D pins 643
flow-3     local    2,451   +25.6   +10.2   -86 to -73   three BUFx4 ahead of the register tree: SRAM inputs 0 cells,
                                                         the capture registers' D pins 2,074
flow-4     local    6,390   +26.2   +10.7   -17 to +3    capture gates fed from the SRAM branch: the extra load
                                                         slowed the branch, and the pins fell back to the mean
flow-5     local    2,273   +29.9   +10.5   -49 to -33   capture gates behind drivers of their own on the branch: D
                                                         pins 1,475, the capture outputs launched early
flow-6     local    1,092   +32.9   +11.0   -57 to -44   one BUFx4 ahead of the register tree: SRAM inputs 20 cells,
                                                         setup lost to gate-to-gate skew
flow-7     local    1,639   +25.4   +10.2   -62 to -43   tree skew bound of 15 and of 20 ps instead of 30: one tree
                                                         for both, setup worse
flow-8     local    1,465   +29.2   +11.0   -59 to -47   setup repair margin of 25 ps at placement and tree: +76.0 ps
                                                         placed, lost again in the tree
flow-9     local    1,092   +44.9   +11.0   -57 to -44   flow-6 with the ECO mending setup below 45 ps
flow-10    local    1,985   +31.3   +10.6   -48 to -37   flow-9 with the pins of release 1.0: four SRAMs late of the
                                                         window, setup left at +31.3 ps
flow-11    b10a1db  1,640   +42.9   +10.6   -58 to -46   a BUFx4 and a BUFx2 ahead of the tree, ECO setup margin 60
                                                         ps: the release layout
=========  =======  ======  ======  ======  ===========  ============================================================

The capture registers are the early bound of the SRAM lead. They take the
macro's read data straight on their D pins, and their gates hang on the
register tree, so every picosecond that the SRAM moves ahead is lost from
their hold (flow-3). Moving their gates onto the SRAM branch (flow-4 and
flow-5) moved the problem to the logic behind them and cost more than it
saved, so the gates stay on the register tree.

2. Hold cells and slack by class
--------------------------------

The hold cells of the final layouts are listed below by the class of the
endpoints that a chain serves, with the class report's hold at FF without
the hold cells (placement estimates) and its setup at SS without them.
The release 1.0 figures are those of classes-1.

==================  =========  =========  ================  ================  ==============  ==============
Class               Cells 1.0  Cells 1.1  Hold without,     Hold without,     Setup without,  Setup without,
                                          1.0 (ps)          1.1 (ps)          1.0 (ps)        1.1 (ps)
==================  =========  =========  ================  ================  ==============  ==============
SRAM input          3,826      8          -44.7             -0.3              +191.9          +108.0
scan input (SI)     1,638      503        -12.5             -25.6             +480.4          +465.7
D pin               44         1,119      +0.8              -8.7              +38.7           +36.9
mixed               109        10
Total               5,617      1,640
==================  =========  =========  ================  ================  ==============  ==============

The specification's budget (section 9.2) is 300 SRAM input, 600 scan
input, 1,000 D pin and 100 mixed cells. The D pin class is over its line
by 119 cells, with the total 360 under the 2,000 of the target. The D pin
cells serve the capture registers' read data (section 1). Two cells on
register SE pins are counted with the mixed ones. The worst setup path of
the final layout is +42.9 ps on the flow's extraction, from the
interpolator into the first pass, and signoff-10 reads +48.7 ps.

3. Cells, area and power
------------------------

The cells of the two final layouts are listed below by kind, without the
fill cells, the taps and the eight SRAMs, with the standard-cell area of
the sign-off command.

===============================  ===========  ===========
Kind                             Release 1.0  Release 1.1
===============================  ===========  ===========
Flip-flops                       9,275        9,279
Clock gates                      13           318
AO32 gates                       8,176        1,226
Other gates                      24,378       19,679
Hold cells                       5,617        1,640
Clock buffers                    370          647
Total                            47,829       32,789
Standard-cell area (um2)         7,204.4      5,985.5
===============================  ===========  ===========

The power of the workload at TT is listed below by group, summed from the
sign-off power report's cells (its own activity and extraction). The
SRAMs are counted with their Liberty power and 1.5 mW each, as the
sign-off limits state.

===============================  ===========  ===========
Group (mW)                       Release 1.0  Release 1.1
===============================  ===========  ===========
SRAMs                            36.94        36.88
Flip-flops                       13.24        7.89
Clock tree (buffers and gates)   5.16         4.37
AO32 gates                       1.15         0.24
Hold cells                       1.30         0.14
Other logic                      5.61         5.77
Total (``power_mw``)             63.41        55.28
Logic (total less the SRAMs)     26.47        18.40
===============================  ===========  ===========

The flip-flops save most, because the capture, staging and configuration
registers now see a clock edge only when they load. The pipeline
registers load at nearly every beat of the workload, so their gates save
little. The clock tree costs less, though it has more buffers, because the
gated branches below the gates idle most of the time.

4. Loss from the hold repair to the final layout
------------------------------------------------

``make report-hold-loss`` timed again, on the final layout with the flow's
extraction, every one of the 6,769 ends that lay within 20 ps of hold at
FF after the repair on global-route parasitics. The distribution of the
loss (slack after the repair less final slack) is listed below.

=================  =====
Loss (ps)          Ends
=================  =====
below -2           34
-2 to 0            4,030
0 to 1             2,496
1 to 2             191
2 to 3             14
3 to 4             3
4 to 6             1
6 and more         0
=================  =====

The largest loss is 4.9 ps, at ``u_config.snapshot_gains[748]``'s SI pin
(19.9 to 15.0 ps), and the median -0.1 ps. The 12 ps margin stays. The
largest loss lies well inside it, but a smaller margin would rest on the
flow's extraction alone, and the sign-off extraction, which this report
does not read, differs again (signoff-10 reads hold +10.5 ps against the
flow's +10.6 ps).

5. Checks
---------

The clock figures check passes on flow-11 (SS -111.8 to -100.8 ps, FF
-57.7 to -46.4 ps, inside -135 to -80 and -70 to -40 ps) and fails on the
release 1.0 layout, built again from its tag, with all 16 pin and corner
figures outside the window (SS -16.6 to +25.5 ps). The hold loss report
fails on a missing list, an empty list and an end that the layout does not
have. The test enable check and the read_stall case are described in the
mutation record (Mutants 8) and the testbench cases.

6. Not done
-----------

The class report's hold without hold cells is measured on placement
estimates, not extraction. The power groups were summed from the cells of
the report, so the clock tree's wires are in the cells that drive them. No
attempt moved the D pin class under its budget line. The other 209 clock
gates' test enables are covered only by the scan shift of the routed
netlist, where the flow itself ties every test enable to ``scan_en``.
