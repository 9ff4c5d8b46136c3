Stage share on the final layout (run share-1)
=============================================

1 Method
========

The stage-share check (``flow/stage_share.tcl``) measured every arithmetic
stage of the final layout of route 3 at SS in the functional mode, with the
flow's own extraction (``final.spef``) and the clock propagated
(``make check-stage-share-final``). The layout was rebuilt at commit 2e51652
and its final DEF is byte-identical to route 3's. A stage's figure is the
data arrival of its worst path less the late clock arrival at the launching
register, so the clock tree's insertion delay is not counted, and the
clock-to-output delay is. On the placed design the clock is ideal and the
figure is the arrival itself, as before. The placed figures below were read
by the same script in the same commit and equal the earlier ones.

2 Results
=========

Every stage uses 81.0 to 89.0% of the 941 ps period on the final layout,
against a floor of 60%. The table gives each stage's worst path on both
layouts.

==============================  =========  ================  ================
Stage                           Registers     Placed ps (%)      Final ps (%)
==============================  =========  ================  ================
interpolator_vertical_products        120      822.5 (87.4)      821.3 (87.3)
interpolator_vertical_sum              12      812.9 (86.4)      825.3 (87.7)
interpolator_across_products          120      816.3 (86.7)      807.3 (85.8)
interpolator_across_sum                12      801.9 (85.2)      826.8 (87.9)
interpolator_diagonal_products        128      824.1 (87.6)      818.0 (86.9)
interpolator_diagonal_sum              48      792.6 (84.2)      803.9 (85.4)
noise_differences_and_network          40      819.4 (87.1)      837.9 (89.0)
noise_network_end                       5      806.5 (85.7)      815.7 (86.7)
output_rounding                        64      777.9 (82.7)      762.5 (81.0)
pass1_residual                         36      740.7 (78.7)      827.0 (87.9)
pass1_upsample                         48      801.7 (85.2)      817.9 (86.9)
pass1_products                        120      826.4 (87.8)      824.0 (87.6)
pass1_add_back                         48      832.8 (88.5)      822.7 (87.4)
pass2_residual                         36      817.7 (86.9)      819.7 (87.1)
pass2_upsample                         48      802.7 (85.3)      800.7 (85.1)
pass2_products                        120      823.2 (87.5)      813.8 (86.5)
pass2_add_back                         48      818.4 (87.0)      824.9 (87.7)
pass3_residual                         36      775.5 (82.4)      800.5 (85.1)
pass3_upsample                         48      808.0 (85.9)      834.8 (88.7)
pass3_products                        120      832.2 (88.4)      815.0 (86.6)
pass3_add_back                         44      819.7 (87.1)      828.6 (88.1)
==============================  =========  ================  ================

The largest move is ``pass1_residual``, 86 ps longer than on the placed
design, where its worst path starts at another register of the
interpolator's output (``quad[3]`` instead of ``quad[37]``). Its cause was
not traced.

3 Failure trials
================

The check was run twice on bad inputs, and both failed as listed below.

===================================  ===========================================================
Bad input                            Result
===================================  ===========================================================
final layout, floor raised to 85%    FAIL on ``output_rounding`` (81.0%), exit 1
final layout, SPEF missing           the timer stops on the missing file, exit 1
===================================  ===========================================================

Not run: the check at FF, where the share has no floor, and the scan mode.
