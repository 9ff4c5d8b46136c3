Range flag in metal only (release 1.5)
======================================

Release 1.5 adds flag 6 (``range_clamped``) to release 1.4 by wiring its
spare cells, with every placed cell of release 1.4 in its place
(Meltwater-IBP specification, section 15). The change stage ran on the
final database of release 1.4, which make rebuilt with the MD5 of its
release record (850ef724). Its final DEF has the MD5
100af367afb18e1da60cce4eaf419194 in runs flag-1 and so-eco2-2.

.. image:: ../doc/images/flag_1_5.png
   :width: 640
   :alt: The used spare cells in red and their connections as straight lines

The picture (``make eco2-picture``, drawn by ``eco2/flag_picture.py``)
shows the logic band below the SRAM row. The used spare cells are red,
the other spare cells blue and every other cell grey. Each net of a used
cell is drawn as straight lines between its used cells and from each of
them to the nearest other cell on the net, where the net is tapped.

1 Runs
------

The runs are listed below.

===========  =======  ==============================================  ==========================================
Run          Commit   Content                                         Result
===========  =======  ==============================================  ==========================================
flag-1       20102f0  tap plan, change stage and finish stage to the  cells added, moved or resized 0; setup
                      final database, views, own checks               +42.9 ps SS, hold +10.2 ps FF; floorplan
                                                                      check failed on the used spares
front-1      20102f0  ``signoff run --only lock,design,bench`` on     3 of 3 checks pass, bench 15 of 15 items
                      the patched copy
eq-1         20102f0  equivalence of the final netlist with the       no answer after 9 min (exit 2)
                      patched RTL, with the synthesis stages
eq-2         20102f0  ``signoff run --only equiv``                    6 of 6 items, 9,355 registers, 36 s
so-eco2-1    20102f0  whole sign-off of ``meltwater_eco2``            29 passed, gatesim and record failed
checks-1     5e9350e  own checks on the changed layout                11 of 11 pass
eq-3         02b2517  equivalence without the synthesis stages        equivalent, 82 s
so-eco2-2    e3e451d  whole sign-off, ``--record``                    SIGNOFF PASS, 30 passed
===========  =======  ==============================================  ==========================================

Flag-1's floorplan check failed on the scan items, because the check
treated every cell with the spare prefix as an idle spare.

::

   FAIL  scan-chains   8 chains of 1159 to 1193 flip-flops, 90 spare flip-flops left out by prefix spare_, 1 problems {5 spare flip-flops on a chain}
   FAIL  scan-enable   9672 of 9672 scan and gate enables on scan_en, 0 inverted, 125 spare enables tied, listed by prefix spare_, 10 not tied low spare_c06r1_ff0 spare_c06r1_gate spare_c07r1_ff1

The check now reads the stage's list of used spare cells
(``metal_names.txt``) and takes them as registers and gates, and passes
(checks-1). The failure above is the check's own failing run.

Eq-1 gave no answer: the equivalence checker found no relation between
the registers and ended with its exit code for no answer (the verdict
lines are kept with the tools notes, ``tools/logs/eco2_equivalence.txt``).
Its job gave the equivalence checker the stages of the patched RTL's synthesis as hints,
while the routed netlist's logic comes from the synthesis runs of releases
1.1 and 1.2. Without the hints the same netlist, with and without the used
spares renamed to their RTL registers, was proved equal in about four
minutes each, and the project's rule now leaves the hints out for this
netlist (eq-3). The sign-off command's own equivalence check passed on the
same layout (eq-2).

So-eco2-1 failed its gate-level bench on the range runs with flag 6 set
where the expectation held it clear, for example
``segment 0 status beat 0: got 00100044000b0044, expected 00100004000b0004``.
The expected beat is release 1.2's. While the run was reading the patched
copy, another make in the same tree extracted the copy again, because a
change of the floorplan check changed the copy's source stamp, and its
range cases stood as release 1.2's until the generator wrote them again.
A gate-level build of the same netlist with a monitor on the five new
flip-flops ran the range_short case against the current expectations and
showed the netlist setting flag 6 where the case expects it. So-eco2-2,
with nothing else running in the tree, passed every item of the gate-level
bench (24 of 24).

2 Tapped nets and logic
-----------------------

``flow/metal_plan.py`` reads the release 1.4 netlist with the slow
Liberty files. It finds each tapped net either in the buffer and inverter
tree of a named register or port, or by its function in the cone of named
registers: it simulates the cone on 4,096 states, with samples at the
edges of both compares and at saturation and with the pointer at 0x00B and
hi at 1,023 in half of them, and keeps the nets whose values equal the
function. It then lists the new cells and the moved pins, and simulates
the new logic against the set, enable, flag and status functions before
the layout stage runs. With the hi = 1023 block taken out of one lane's set
term, the plan stops.

::

   error: planned logic: flag_set0 differs from its function

The tapped nets are listed in the specification, section 15.2. The hold
terms of status bits 38 and 6 were found as the cells of each bit's cone
that take the held bit, with the partner of the held bit's literal
selecting the hold.

::

   hold term of bit 38: _33878_ (AO32x1_ASAP7_75t_L) pins B1 and B2
   hold term of bit 6: _33703_ (OAI21x1_ASAP7_75t_L) pins A1 and A2

3 Spare cells, pins and nets
----------------------------

The stage used 55 of the 675 free spare cells (the ties aside) in 12 of
the 45 groups, as listed below by kind.

======================  ====  =============================================
Function                Used  Spare cells
======================  ====  =============================================
NOR2                    15    11 NOR2x1, 4 OAI22x1 with B1 and B2 tied high
NAND2                   7     7 NAND2x1
AOI22                   6     6 AOI22x1
INV                     3     3 INVx1
Flip-flop               5     5 SDFHx1
Clock gate              5     5 ICGx1
Hold delay              14    14 BUFx2
Total                   55
======================  ====  =============================================

A first stage run with a hold margin of 15 ps on placement estimates used
8 delay cells, and the extraction then gave one moved scan input 6.9 ps at
FF. With the margin at 25 ps, 14 delay cells are used and the extracted
hold of the change's ends is 17.2 ps or more.

Nine pins of release 1.4 cells were moved (``metal_moved_pins.txt``):
pins B1 and B2 of ``_33878_`` and A1 and A2 of ``_33703_``, and the scan
inputs of the five chain flip-flops that now follow a new one. The router
drew 116 nets again and reported no violation. The frozen check and its
goals passed in so-eco2-2.

::

   PASS  frozen       5 of 5 items passed (base_layers, clock_tree, pins, pin_order, outline: 0 changes)
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)

Chains 5, 6 and 7 grew from 1,191, 1,160 and 1,160 to 1,193, 1,162 and
1,161 flip-flops. The scan shift of the release 1.5 netlist compared
2,237 bits over the eight chains with none wrong.

4 Timing of the change
----------------------

The slack of the change's ends on the final layout, at SS and FF with the
finish stage's extraction (``make eco2-figures``), is listed below in ps.

============================================  ==================  ==================
End                                           Setup, SS           Hold, FF
============================================  ==================  ==================
pending bits, D (4)                           +86.1 to +197.3     +49.1 to +63.9
held flag, D                                  +191.4              +118.9
new flip-flops, scan input (5)                +703.9 to +736.2    +26.7 to +41.1
new clock gates, enable (5)                   +172.6 to +178.7    +101.7 to +108.3
scan inputs behind the new flip-flops (5)     +695.7 to +745.8    +17.2 to +40.2
``m_axis_tdata[6]``, D                        +66.7               +61.6
``m_axis_tdata[38]``, D                       +87.8               +63.7
============================================  ==================  ==================

The paths from the last pass's quad registers into the output word keep
their gates. Their setup slack at SS before and after the change is
listed below in ps.

=====  ===========  ===========
Lane   Release 1.4  Release 1.5
=====  ===========  ===========
0      +92.3        +92.3
1      +196.0       +196.0
2      +243.8       +241.7
3      +155.4       +156.2
=====  ===========  ===========

5 Results beside release 1.4
----------------------------

The sign-off figures of so-eco2-2 and of release 1.4 (signoff-19) are
listed below. The SRAMs' share is their power in the sign-off power
report (``instances.tsv``) with 1.5 mW for each of the eight, as the
limits file states.

=====================================  ===========  ===========
Figure                                 Release 1.4  Release 1.5
=====================================  ===========  ===========
Setup slack, SS                        +48.7 ps     +48.7 ps
Hold slack, FF                         +9.8 ps      +9.8 ps
Cell area                              6,152.5 um2  6,152.5 um2
Power in the workload                  55.50 mW     55.52 mW
SRAMs in it                            36.88 mW     36.88 mW
Logic power                            18.62 mW     18.64 mW
Static IR drop, VDD and VSS            0.82%        0.82%, 0.67%
Wire length                            302,400 um   304,118 um
Mutants caught, all and control        90%, 90%     90%, 90%
Lines and branches covered             100%, 100%   100%, 100%
=====================================  ===========  ===========

The mutation draw of the patched RTL (so-eco2-2) caught 27 of 30 mutants
and 18 of 20 control mutants. Its five survivors are those of release
1.2 (runs/mutants.rst, Mutants 9), and no mutant of the draw lies in the
flag logic. Six faults planted by hand in scratch copies of the flag
logic (the hi = 1023 block removed, reads without the pending bits, a
clear that does nothing, a clear that leaves the pending bits, flush rows
that set the flag, and ``<=`` in the lower compare) were each caught by at
least one range run. These copies are not kept in the project.

6 What was not done
-------------------

- The picture draws connections as straight lines, not the routed wires.
- The spare groups now in use are still counted as complete groups by the
  floorplan check's distance item, which measures the placement of release
  1.4.
- Power and IR drop rest on the typical SRAM model and are estimates.
