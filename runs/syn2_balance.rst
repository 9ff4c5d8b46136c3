Synthesis 2 to 5: stage balance
===============================

Each synthesis run below read the worst paths, fixed their cause in the
RTL and synthesized again. Figures are the ideal-clock worst slack and the
synthesis estimate of the layout (wires, clock tree, port buffers), both at
SS with the functional constraints.

===  =======  ===========  ========  ============================================
Run  Commit   Ideal WNS    Estimate  Worst path and fix
===  =======  ===========  ========  ============================================
1    5948b53  -22 ps       n/a       interpolator product: two partial products
2    (local)  -118 ps      n/a       noise estimator network: shift and clamp the
                                     differences first, sort 5-bit values
3    (local)  -54 ps       n/a       snapshot copy enable, 843 loads from the
                                     column compare: clock gates, row ends
                                     decoded one beat early
4    (local)  -25 ps       n/a       column flags through compare and mux into
                                     the products: flags registered one beat early
5    686991f  -25 ps       +26 ps    noise network stage; accepted
===  =======  ===========  ========  ============================================

Run 2 shows the noise estimator's first stage, the absolute differences and
three layers of compare-exchange on 10-bit values, at 1,060 ps once the
interpolator no longer set the pace. Shift and clamp keep the order of the
differences, so they moved ahead of the network without changing any
index, and the network compares 5-bit values.

Run 3 showed the start-of-frame copy of the 843-bit snapshot, whose enable
came from a 10-bit compare of the column counter and fanned out to 843
enable muxes. The snapshot is now loaded through thirteen clock gates, and
the first and last column of a row are decoded one beat early.

Run 5, at commit 686991f, gave 39,121 cells and 9,275 registers. Its
estimate of the layout met the clock with 26 ps to spare, at a cell and
SRAM area of 16,731 um2 (tools/logs/syn5_estimate.txt).

The 60% rule for arithmetic stages was not measured in these runs.
