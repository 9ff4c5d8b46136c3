Synthesis 1: first count and the pass count
===========================================

The first synthesis took the full RTL with ``PASSES`` = 3, ``STRIPE_WIDTH``
= 976 and all eight SRAMs at the SS corner (commit 5948b53). It mapped to
39,888 cells and 8,981 registers besides the SRAMs, with 7.5% SLVT.

The same RTL with ``PASSES`` = 2 (six SRAMs, the plan's six-SRAM map, not
the five-SRAM map) was synthesized from commit fc97403 with the same
script and gave 30,250 cells and 6,682 registers.

==========  =======  =========  ======================
``PASSES``  Cells    Registers  Distance from 50,000
==========  =======  =========  ======================
3           39,888   8,981      10,112
2           30,250   6,682      19,750
==========  =======  =========  ======================

Three passes lie nearer the estimate of 50,000 placed cells, which also
counts scan, the clock tree and hold buffers, so ``PASSES`` stays 3.

The worst path of this synthesis missed the clock by 22 ps with ideal
clocks: a 9 x 11-bit product of the interpolator, from the tap register
through the column edge mux and the multiplier into the product register.

The path arrived at 916 ps against a required time of 894 ps. The report
lines are kept with the tool notes (tools/logs/syn1_worst_path.txt).

The fix was to form every product as two partial products in its stage and
to add them in the following stage, which is run 2.
