Route 1: first pass from placement to GDS
==========================================

The placed database of the flow (44,393 instances, 9,275 flip-flops,
unchanged by this work) was taken through the new stages 4_cts,
5_1_global_route, 5_2_detail_route, 6_finish and the GDS stream with
``make flow-final``, on eight threads pinned to cores 7 to 14 by
``taskset``. Timing and electrical rules were then judged by sign-off with
``signoff run signoff/meltwater.toml --only slack,electrical --out
build/signoff_runs/route1``. Both groups passed on the second run.

1. Cause and fix
----------------

The first run reached GDS, met timing at sign-off (+75.4 ps setup, +5.3 ps
hold) and failed the electrical group on one item.

::

    fail port_buffers: 18 ports meet logic with no buffer or pad between:
         rst_n, s_axis_tdata[10], s_axis_tdata[11], s_axis_tdata[14], ...

The placement stages never buffer the ports, and the placement could not
be changed here. The clock tree stage now runs ``buffer_ports -inputs
-outputs`` before the tree, which added 28 input and 77 output buffers
(BUFx3, SLVT). A probe of the routed database then found no port whose
net reaches anything but a buffer, and the electrical group passed.

2. Results
----------

Timing by stage is given below. SS is read with the slow libraries, FF
with the fast ones, both with the SRAM's typical view. Placement and the
tree are read on placement estimates, routing on global-route
parasitics, and the final design on extracted parasitics (the platform's
rcx rules, read into each corner).

=====================================  ==========  ==========  ===========  ============
Point                                  Setup WNS   Setup TNS   Hold WNS FF  Hold TNS FF
=====================================  ==========  ==========  ===========  ============
Placed, ideal clock                    +47.6 ps    0           -9.0 ps      -54.0 ps
After the tree and SRAM hookup         +24.3 ps    0           -53.0 ps     -13,521 ps
After setup and hold repair            +58.7 ps    0           +5.8 ps      0
Global route                           +40.4 ps    0           -3.7 ps      -6.7 ps
After hold repair at global route      +40.4 ps    0           +5.8 ps      0
Final, extracted                       +65.2 ps    0           +5.3 ps      0
Sign-off                               +72.1 ps    n/a         +5.4 ps      n/a
=====================================  ==========  ==========  ===========  ============

The clock tree and the other stage figures are given in the next table.
Arrivals are the mean of early and late arrival at each register clock
pin, with the SRAMs left out of the mean.

==========================================  =========================
Item                                        Value
==========================================  =========================
Clock buffers (with 8 SRAM copies)          635
Tree builder's latency and skew             193.9 to 207.7 ps, 13.8 ps
Skew by the timer (CTS-0928)                44.6 ps
Insertion delay, SS, final                  188.0 ps (178.5 to 200.7)
Insertion delay, FF, final                  108.7 ps (101.4 to 120.7)
Register spread, SS / FF, final             22.2 / 19.4 ps
SRAM against register mean, SS, final       -11.5 to +12.2 ps
SRAM against register mean, FF, final       -4.4 to +14.7 ps
Cells added by setup repair                 287 (all hold buffers)
Hold buffers, tree stage                    4,055
Hold buffers, global route (margin -0.5)    54
Global route overflow, first / final        6,501 tracks on 2,041 edges / 0
Tightest gcell                              109%, 0.1% of the die over 100%
Router DRC violations                       0
Antenna violations (no rules in the LEF)    0
Wire length, global route                   428,727 um
Wire length, detailed route (by layer)      337,414 um
Vias                                        451,672
Fill cells                                  284,376
SLVT share of cells, placed / routed        4.7% / 6.4%
==========================================  =========================

Every SRAM copy came out as BUFx4 and was fed from the net one level
above its leaf buffer (``clknet_2_0_0_clk`` for six, ``clknet_2_2__f_clk``
for the pass 2 pair). On placement estimates the pass 2 SRAMs read
+50.8 and +54.1 ps late at SS, yet only up to +12.2 ps once extracted.

The run times of the stages are given below.

=====================  ========  =========================================
Stage                  Time      Largest step
=====================  ========  =========================================
4_cts                  36.0 s    hold repair 7.3 s, setup repair 6.1 s
5_1_global_route       7.2 s     global route 1.0 s, hold repair 1.1 s
5_2_detail_route       10.6 s    detailed route 7.7 s
6_finish               7.8 s     extraction 2.0 s
GDS stream             13.1 s
Sign-off, two groups   192 s
=====================  ========  =========================================

3. Against the trial
--------------------

The scratch trial of the tree (run B) was made on an earlier placement,
so the comparison below is only a guide.

=================================  ==============  ===============
Item                               Trial, run B    Route 1
=================================  ==============  ===============
Clock buffers                      503             635
Hold buffers, tree stage           4,099           4,055 (+287)
Hold buffers, global route         96              54
Setup WNS at SS, global route      +18.0 ps        +40.4 ps
Hold WNS at FF, global route       +4.3 ps         +5.8 ps
Register spread, SS                29.2 ps         22.2 ps (final)
Wire length, global route          426,426 um      428,727 um
=================================  ==============  ===============

4. Further checks
-----------------

The final layout was then given to more sign-off groups, in folders of
this flow's own, and the routed netlist to the equivalence check. The
results are listed below.

==============================================  =====================================
Check                                           Result
==============================================  =====================================
placement, macros, grid, routing, clocks        pass (antenna N/A, no rules in the kit)
Routing opens, shorts, rule markers             0 of 50,264 nets open, 0, 0
Port skew at SS, functional mode                8.1 ps (at most 47.1)
Clock slew at TT                                28.9 ps (at most 60)
lvs                                             pass, SRAM as a black box
drc                                             pass on 74 of 368 windows
Equivalence of build/flow/final.v with the RTL  EQUIVALENT, exit 0
==============================================  =====================================

The DRC deck left 51,532 markers in 14 rules that stock blocks break too,
which are not judged. The equivalence check dropped 286,635 instances of
the candidate, exactly the fill cells and taps, and used a reference
written into the flow's folder, since the one in the synthesis folder was
older than the RTL.

Commands, from the repository root::

    taskset -c 7-14 make flow-final
    signoff run signoff/meltwater.toml --only slack,electrical --out build/signoff_runs/route1
    signoff run signoff/meltwater.toml --only placement,macros,grid,routing,antenna,clocks \
        --out build/flow/signoff_layout
    signoff run signoff/meltwater.toml --only drc,lvs --out build/flow/signoff_decks
    make equivalence EQUIV_NETLIST=build/flow/final.v

The equivalence run was given a work folder and a copy of the reference
of its own under build/flow, so that it did not share them with the
placed netlist's run.

5. Open and unchecked
---------------------

* The platform's gds folder has no layout of fakeram_256x128, so its
  cell is left empty in final.gds and sign-off takes it as a black box.
* Power, IR drop, the shift-mode sign-off groups other than clocks, and
  a whole sign-off run were not run. DRC was judged on a sample of
  windows only.
* The port buffers belong in the placement stages. They are added in the
  tree stage only because those stages were to stay unchanged.
* The setup repair resized 1,743 cells, 1,217 of them by threshold, and
  inserted 287 hold buffers although it found no setup violation.
* ``make flow-cts`` rebuilt the synthesized netlist once, because its
  inputs were newer. The rebuilt placement was checked against the
  earlier one (the same 3_place.def and place.v by SHA-256).
* Each check of the new stages was seen to fail once on a bad input. The
  stream stopped with exit 1 when the SLVT cell layouts were left out
  ("cells without layout"), the detailed route stage stopped on a
  database without global routes, and the DRC count read 139 from a
  report of a routed copy with three cells moved.
