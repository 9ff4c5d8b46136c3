Routes 2 and 3: ECO stage, port buffers at placement, fanout bar
================================================================

1. Changes
----------

Route 2 (flow at commit b60c940, outline frozen at cc8b5ae) made three
changes to the layout of route 1.

* A scripted ECO stage (``5_3_eco``) on the routed database times the block
  on extracted parasitics at SS and FF, mends setup misses and hold below
  10 ps at FF, and routes again only the nets whose pins changed. The
  margin leaves room for the 4 to 6 ps by which a top that times the block
  flat can read hold worse than the block alone.
* The tree stage's hold repair aims at 12 ps, so that the hold buffers are
  placed and routed with the rest of the logic and the ECO mends only what
  extraction moves.
* The port buffers are added in detailed placement, ahead of design
  repair, rather than in the tree stage.

Route 3 (commit a47e2d9) added the fanout bar of section 7.1 of the
specification to every layout stage, after the new cell check failed on
route 2 (section 3).

2. ECO trials
-------------

The ECO stage was first run in scratch folders on the same placed design.
With the tree's hold repair at its default margin, 561 ends were under the
ECO's 10 ps at FF, and the ECO added 2,075 cells. With the tree's repair at
12 ps only 13 ends were left, but the repair at a margin still drew 1,467
buffers. Its log showed the count growing over 15 passes while the worst
end had already passed the margin. The repair was then kept to the ends
that miss and barred from moving placed cells, through the layout tool's
hook for the stage (``tools/README.rst``), and the same 13 ends took 12
cells.

.. code-block:: text

   setup ends below 0 before                     0
   hold ends below margin before                13
   ECO cells added                              12
   nets routed again                            24
   after hold WNS, FF                         10.2 ps
   hold ends below margin after                  0

3. Fanout failure and fix
-------------------------

With the port buffers placed before design repair, the placed design of
route 2 met setup by 54.5 ps and setup repair left the high-fanout nets
alone. The cell check (``make check-cells``) then failed on the placed
DEF.

.. code-block:: text

   FAIL  register-fanout  9275 outputs of 9275 flip-flops and latches, 3 over 32 loads,
         worst 43 loads at g_pass\[0\].u_correction_pass.gain\[4\]$_DFFE_PP_/QN

A first fix set the bar in detailed placement only. The placed design then
passed, but the routed one failed again on the same net (43 loads), because
setup repair after the tree had taken a buffer out. Both layout loaders now
set the bar before any repair, and both layouts pass.

4. Results
----------

The figures of the layout stages are listed below, from each flow's own
summaries (setup at SS, hold at FF, extracted after routing).

==================================  ========  ========  ========
Figure                              Route 1   Route 2   Route 3
==================================  ========  ========  ========
Placed worst setup slack (ps)       +47.6     +54.5     +48.1
Clock buffers                       635       507       370
Hold cells at the tree              4,055     5,055     5,284
ECO cells                           n/a       12        13
Routed setup slack, flow (ps)       +65.2     +37.8     +42.1
Routed hold slack, flow (ps)        +5.3      +10.2     +10.2
Router DRC                          0         0         0
Cells after routing                 47,262    46,922    47,829
Worst register fanout, placed       31        43        26
Worst register fanout, routed       31        n/a       27
==================================  ========  ========  ========

Route 3 left 282,755 fill and 2,259 tap cells besides its 47,829 cells and
eight SRAMs. The SLVT share was 5.5% placed and 4.6% routed. The whole flow
from the floorplan to GDS took about 100 s of stage time on 8 threads.

5. Open and unchecked
---------------------

* Setup slack after routing fell from +65.2 ps (route 1) to +42.1 ps. The
  tree stage's setup repair had 312 cells to add in route 3 and none in
  route 2, and the paths were not compared stage by stage.
* The routed fanout of route 2 was not measured: its scratch folder was
  rebuilt by the later flow before the check reached it.
* The ECO's figures rest on the flow's single extraction, read at both
  corners. Sign-off extracts each corner itself.
