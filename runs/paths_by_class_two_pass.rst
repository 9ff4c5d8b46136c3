Classes 2: setup paths and hold cells of the two-pass derivative by class
=========================================================================

Run classes-2 timed the final layout of the two-pass derivative by class of
path, with ``make two-pass-classes-signoff`` at commit 5336c2f. The layout
is that of runs tp-4 and tp-5 (final DEF MD5 0d9e813d...), and the
parasitics are the extraction of sign-off run tp-5 (commit c145cb1), read
one corner each (SS for setup, FF for hold), with the functional
constraints read after them as sign-off reads them. The classes are those
of the record of release 1.0 (Classes 1, section 1), by start and end and,
for register to register paths, by unit. The report took 34 s on four
threads.

The worst figures agree with the sign-off run. The hold figure is equal,
and setup lies 0.2 ps under sign-off's, at the same endpoint.

==========================  ==========  =========
Figure                      classes-2   tp-5
==========================  ==========  =========
Worst setup slack, SS       +50.9 ps    +51.1 ps
Worst hold slack, FF        +10.9 ps    +10.9 ps
==========================  ==========  =========

1. Worst setup paths by class
-----------------------------

The classes that the derivative's closure is judged by are listed below
with the worst setup path of each at SS. The first five are classes of
start and end. The others are groups of endpoint pins (D pins only, so
scan hops are left out), listed in ``two_pass/class_groups.txt``. Ends
counts the endpoints whose own worst path is of the class, or for a group
the pins it holds.

=====================================  ==========  =====  ============================================================
Class                                  Slack (ps)  Ends   Worst path
=====================================  ==========  =====  ============================================================
input port to register                 +231.7      36     ``s_axis_tvalid`` to ``u_input_stream.last``
register to output port                +251.1      77     ``u_output_stream.m_axis_tdata[9]`` to its port
SRAM output to register                +528.5      664    ``u_input_store.u_sram_upper`` ``rd_out[86]`` to
                                                          ``u_input_store.write_lower[74]``
register to SRAM input                 +126.2      650    ``g_pass[0].u_pass_store.quad_phase`` to the odd SRAM
                                                          of pass 1, ``wd_in[111]``
register to clock gate enable          +275.2      214    ``reset_unit[3]`` to the gate of
                                                          ``u_interpolator.u_vertical_position``
interpolator sums                      +50.9       72     ``vertical_low[2][3]`` to ``vertical_sum[9]``
interpolator products                  +67.7       368    ``diagonal_window[1][2]`` to ``diagonal_low[0][13]``
split stream capture                   +226.2      120    ``u_split_stream.source[0]`` (select) to ``capture[96]``
split stream select and staging        +516.5      173    ``reset_unit[4]`` to ``u_split_stream.read_q``
split stream requests                  +128.8      13     ``u_next_position.group[0]`` to ``address[7]``
residual recompute                     +72.4       24     ``g_pass[0].u_pass_store.stored_quad[38]`` to
                                                          ``g_pass[0].u_residual_recompute.stored_residual[9]``
correction pass inputs                 +69.2       168    ``g_pass[0].u_correction_pass.quad_out[13]`` to
                                                          ``g_pass[1].u_correction_pass.residual[0]``
=====================================  ==========  =====  ============================================================

The register to register classes by unit at +100 ps or less are
listed below. Every unit not listed is at +105.9 ps or more.

========================================================  ==========  =====
Class                                                     Slack (ps)  Ends
========================================================  ==========  =====
``u_interpolator``                                        +50.9       1,160
``u_noise_position`` to ``u_noise_estimator`` (crossing)  +52.7       56
``u_input_store`` to ``u_noise_estimator`` (crossing)     +57.9       120
``u_noise_estimator``                                     +64.3       113
``g_pass[0].u_correction_pass``                           +68.7       1,056
``g_pass[0].u_correction_pass`` to pass 2 (crossing)      +69.2       320
``g_pass[0].u_pass_store`` to its recompute (crossing)    +72.4       73
``g_pass[0].u_residual_recompute`` to its pass            +72.9       37
``g_pass[1].u_correction_pass``                           +73.3       1,060
``g_pass[1].u_pass_store`` to its recompute (crossing)    +78.8       74
``u_interpolator`` to ``g_pass[0]`` (crossing)            +85.2       314
``g_pass[1].u_correction_pass`` to the output stream      +96.2       36
========================================================  ==========  =====

The worst path of the block is the interpolator's vertical sum, a chain of
12 full adders from a product register to the rounded sum. Its launch
clock arrives at 245.5 ps and its capture clock at 206.4 ps, both with the
5% derates of the functional constraints, of which the pessimism removal
returns 10.8 ps. The lines below are from the path report of the run
(ps).

.. code-block:: text

   register to register, u_interpolator
                         245.5  245.5   clock network delay (propagated)
        2    2.9   48.6   80.0  325.5 ^ u_interpolator.vertical_low[2][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.5   49.4   60.4  385.9 v _35294_/SN (FAx1_ASAP7_75t_SL)
        1    0.6   28.2   12.5 1058.2 v _35372_/Y (AOI21x1_ASAP7_75t_L)
                         206.4 1147.4   clock network delay (propagated)
                         -30.0 1117.4   clock uncertainty
                          10.8 1128.2   clock reconvergence pessimism
                         -19.0 1109.2   library setup time
                                 50.9   slack (MET)

   register to SRAM input
                         247.4  247.4   clock network delay (propagated)
                  131.3    7.3  857.0 ^ g_pass[0].u_pass_store.g_odd.u_sram_odd.u_sram.u_macro/wd_in[111] (fakeram_256x128)
                         122.2 1063.2   clock network delay (propagated)
                                126.2   slack (MET)

The port classes are timed here with the functional constraints of the
flow. Sign-off's own item for the outputs of run tp-5 reads +277.8 ps at
``m_axis_tdata[9]``, where this report reads +251.1 ps for the same end.
Run trace-1 traced the gap of 26.7 ps on the inputs of classes-2 (commit
8ae883e). Both timers read the same layout, constraints, extraction,
derates, uncertainty, output delay and port load, and the launch side of
the path is the same in both, with the data at the port at 459.3 ps. The
port budget's clock is that of a reference register near the register
mean. Sign-off's timer times that register's clock on the launch's own
side, late, and removes no pessimism. The layout tool's timer times it as
a capture clock, early, and returns the reconvergence pessimism. The
required time of each is built up below (ps).

===================================  ================  ====================
Term                                 Sign-off's timer  Layout tool's timer
===================================  ================  ====================
Reference register's clock           246.1 (late)      208.6 (early)
Reconvergence pessimism returned     0.0               10.8
Uncertainty                          -30.0             -30.0
Output delay                         -420.0            -420.0
Period                               941.0             941.0
Required time                        737.1             710.4
Data arrival                         459.3             459.3
Slack                                277.8             251.1
===================================  ================  ====================

About 0.4 ps of the 26.7 ps comes from the timers taking a different
reference register. Output hold at FF shows the same cause, +30.0 ps in
this report and +45.5 ps in sign-off's item at ``m_axis_tdata[31]``. The
class report is therefore the more pessimistic reading of the same
constraint, and the script was not changed. The lower figure is the one
given above.

The register to SRAM input class keeps 126.2 ps, because the SRAM clock
pins run ahead of the registers by the lead of specification section 9.1.
Its figure, and that of the SRAM output class, rest on the SRAM's
typical-only model and are estimates. The split stream's capture is bound
by its select registers, not by the SRAM read data, which reach it with
more than 500 ps to spare.

2. Hold cells by class
----------------------

The final layout holds 884 hold cells (733 BUFx2 and 151 BUFx4) in 792
chains of one to six cells. Each cell is counted under the class of the
endpoints its chain serves, as in the record of release 1.0. The budget is
that of specification section 13.10, the three-pass budget scaled by the
derivative's 6,098 flip-flops against 9,350.

=====================================  ======  ======  ==========  ============
Class                                  Cells   Chains  Budget      Share used
=====================================  ======  ======  ==========  ============
SRAM input                             0       0       196         0%
scan input (SI)                        272     237     391         70%
D pin                                  597     545     652         92%
mixed (D pin and SI 12, clock gate     15      10      65          23%
enable and SE pin 2, SE pin alone 1)
Total                                  884     792     1,304       68%
=====================================  ======  ======  ==========  ============

No class exceeds its budget. The D pin class comes nearest, at 597 of 652.
In the three-pass block this class held 1,119 cells against its budget of
1,000, and its budget was set for the SRAM read data into the capture
registers (specification section 9.2). In the derivative no D pin behind a
hold cell has its worst hold path from an SRAM. The report counts the 599
D pins that hold cells serve by the units at both ends of that path, and
the first rows are listed below.

=====================================================================  ====
Start unit to end unit                                                 Ends
=====================================================================  ====
``u_config`` to ``u_config``                                           143
``u_config`` to ``g_pass[1].u_correction_pass``                        128
``u_config`` to ``g_pass[0].u_correction_pass``                        49
``g_pass[0].u_pass_store`` to ``g_pass[0].u_correction_pass``          38
``g_pass[1].u_pass_store`` to ``g_pass[1].u_correction_pass``          34
``u_config`` to ``u_interpolator``                                     34
``u_split_stream`` to ``u_split_stream``                               31
input ports to ``u_input_stream``                                      27
other pairs                                                            115
=====================================================================  ====

Paths out of the configuration unit take 354 of the 599 ends. The SRAM
inputs need no hold cell, since every SRAM clock pin lies inside the
window at FF (-53.5 to -42.8 ps against the register mean, clock figures check of
this layout). The
single cell of the SE pin class sits on the scan enable's fanout.

The hold slack of each class at FF on the sign-off extraction, and the
figures that the report estimates with every hold cell removed (placement
estimates, as in the record of release 1.0), are listed below.

=================  ==========  ===========  ===========  ===========  ===========
Endpoint class     Hold,       Hold, est.,  Hold, est.,  Ends < 0     Ends < 12
                   extracted   with         without      without      without
=================  ==========  ===========  ===========  ===========  ===========
SRAM input         +26.7       +18.6        +18.6        0            0
scan input (SI)    +10.9       +11.1        -27.9        16           201
D pin              +11.8       +11.9        -3.1         1            197
output port        +30.0       +31.2        +31.2        0            0
clock gate enable  +55.5       +57.3        +57.3        0            0
=================  ==========  ===========  ===========  ===========  ===========

As in release 1.0, most hold cells serve the 12 ps margin of specification
section 9.2 rather than a miss at 0 ps: without them only 16 scan inputs
and one D pin would miss at FF.

3. What was not run
-------------------

The report times the functional mode only (``scan_en`` held at 0). The
shift mode's hold is judged by the sign-off run, which passed it. The
estimates with the hold cells removed carry the limits listed in the
record of release 1.0 (section 4).
