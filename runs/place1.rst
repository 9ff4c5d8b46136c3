Place 1: first floorplan and placement
======================================

The first run of the layout stages took the netlist of the balanced RTL
(39,113 cells, 9,275 flip-flops, 13 clock gates) through the floorplan, the
SRAM row, the keep-out, pins, taps, the power grid, the scan swap, global
placement, scan stitching and detailed placement (flow scripts at commit
82f1da8).

==============================  ====================================
Item                            Result
==============================  ====================================
Die                             225.99 x 150.66 um (1.500:1)
Core                            221.67 x 146.34 um, 2.16 um margin
Utilization                     55.1% at the floorplan, 55.4% placed
Taps and end caps               2,259
Scan chains                     8, of 1,159 to 1,160 flip-flops
Worst setup slack               +38.2 ps (+19.2 ps before setup repair)
Register fanout                 at most 26 loads
SLVT share                      5.6%
==============================  ====================================

The worst paths ran from the horizontal window of the interpolator to its
upper partial products, from the input store's row registers into the noise
estimator's network, and from the diagonal partial products into the
interpolator's quad register. The plan's x budget held at the real width,
with 6.1 um to spare west of the keep-out and 3.8 um east of it.

Two findings of this run changed the flow. Timing-driven placement rebuilt
logic, after which the equivalence check ended undecided after 280 s, so the
layout keeps the synthesized logic and only sizes and buffers it. An earlier
RTL let slew repair chain 30 buffers on one path (-508 ps), so setup repair
now follows design repair in the detailed placement stage. A trial global
route outside the flow showed no overflow.
