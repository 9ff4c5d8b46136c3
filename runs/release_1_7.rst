Release 1.7
===========

1. Release
----------

Release 1.7 of Meltwater-IBP mends, in every configuration, the reset of
``m_axis_tvalid`` (high in the first two cycles of a reset), derates the
SRAM's setup and hold checks by 10% in every SDC, and makes the ECO stage
of the flow write its database ahead of extraction and leave the router's
report that the finish stage counts (Meltwater-IBP specification, section
17). Every configuration was laid out again with it. Its code is that of
commit 3047878, on which signoff-22 ran, with the rules of three RTL
simulation checks shared after it (1c7c8fd); the later commits change
documents and records only.

2. Trials
---------

The runs below decided the RTL change and the two flow settings of
release 1.7. Each layout ran on this machine with eight threads a stage;
its figures are those of the finish stage with the flow's own extraction,
setup at SS and hold at FF, and the SRAM clock pins are given against the
register mean at FF, whose window is -70 to -40 ps.

============  ======================================  ===========================================================
Run           What ran                                Outcome
============  ======================================  ===========================================================
bench-r1      the locked bench on the RTL of          9 of 10 runs; the reset run fails: "m_axis_tvalid high in
              release 1.6                             cycle a + 0 of a reset" (cycle 7179)
derate-1      the SRAM's checks at ``ce_in`` of the   hold 50.0 and setup 50.0 ps with the delay derate alone,
              release 1.1 layout, old and new SDC     55.0 and 55.0 ps with the check derate
lay-1         ``make`` with the whole output stage    release 1.1 +33.9 ps; release 1.2 -83.3 ps, from the
              reset by ``reset_unit[5] |              ``rst_n`` pin through the ECO's range registers'
              reset_first | ~rst_n`` (587010d)        reset; release 1.4 -87.9 ps; the release 1.5 plan
                                                      stopped: "no net found for reset (output stream reset)"
lay-2         ``make`` with ``reset_valid`` on        release 1.1 +28.6 ps, its ECO stage adding no cell for
              ``m_axis_tvalid`` alone (4fe4220)       136 ends below 60 ps; releases 1.2, 1.4 and 1.5 +23.2
                                                      ps; the derivative +38.8 ps, pins -43.5 to -34.5 ps;
                                                      the grade +25.0 ps, pins -58.2 to -38.4 ps
base-9        release 1.1 of 3754531, rebuilt         +42.9 ps, final DEF 46232c52 as released; placed
                                                      +52.2 ps; 1,640 hold cells, 8 at SRAM inputs
var-sdc       3754531 with the new SDC only           placed +52.9 ps, final +32.0 ps
var-rtl       3754531 with the new RTL only           placed +7.8 ps, final +5.6 ps (the noise estimator's
                                                      sort network)
m40           lay-2 with setup repaired to 40 ps at   +59.0 ps; pins -47.8 to -36.4 ps, outside the window;
              placement and after the tree            2,358 hold cells, 680 at SRAM inputs
p40           lay-2 with setup repaired to 40 ps at   +31.9 ps; -12.0 ps after the tree, +25.7 ps after the
              placement only                          tree stage's repair to 0; pins -46.8 to -35.3 ps
mc            m40 with a third buffer ahead of the    +61.5 ps; pins -57.7 to -46.3 ps; 1,814 hold cells,
              register tree                           153 at SRAM inputs
tp            the derivative as mc                    +56.7 ps; pins -54.5 to -45.2 ps
gr            the grade with the third buffer,        +20.9 ps; pins -67.4 to -55.9 ps
              repaired to 0
lay-3         ``make`` on c46fc8f (mc, tp, gr in the  every configuration built but release 1.5, whose plan
              flow)                                   stopped: "bit 6: 2 cells take the held bit"
lay-4         ``make`` on 7c2cba7 (the plan's rule)   every configuration built (section 3)
ro-1          the reset output check on three RTLs    passes on the RTL of release 1.7 (9 of 9); with
                                                      ``reset_unit[5] | ~rst_n`` on the whole output stage
                                                      it fails once (a status beat in cycle a + 1 of a
                                                      one-edge reset); on the RTL of release 1.6 it fails 9
                                                      of 9 (cycle a + 0)
rst-1         the path from ``rst_n`` to the          setup at SS +370.3 ps (1.1), +353.4 (1.2), +352.1
              ``m_axis_tvalid`` register on the       (1.4), +351.8 (1.5), +382.2 (derivative) and +240.3
              lay-4 layouts                           ps (grade, at 833 ps); hold at FF +20.4 to +42.3 ps
============  ======================================  ===========================================================

Lay-1 put ``rst_n`` on every register of the output stage. In release 1.1,
laid out from synthesis, the flow buffered it, but the ECO of release 1.2
hung its new range registers and their clock gate's enable on the same
reset, behind three hold buffers of the ``rst_n`` input and an AND3 with
21 loads and 212 ps of slew, and ended at -83.3 ps. The plan of release
1.5 looks for the output stream's reset as a register's output, which the
combined reset no longer was. Lay-2 and the later runs keep the tree's
register on the output stage and give ``m_axis_tvalid`` alone the early
clear.

Base-9, var-sdc and var-rtl show how far the final slack of release 1.1
moves with a small change of its inputs: +42.9, +32.0, +5.6 and (lay-2,
both changes) +28.6 ps. In lay-2 the placed repair, aimed at 0, reached
+38.0 ps and then resized every cell for slack and area together, which
left +26.2 ps; the routed ECO's repair found buffering that lowered the
total negative slack against its 60 ps margin but not the worst path, and
took it back, weighing the gain against the area. Aiming the repairs of placement and of the tree stage at 40 ps
(m40) kept the slack, but the tree built on that placement was about 12 ps
shorter at FF, so the SRAM pins lost their lead and their inputs took 680
hold cells. The third buffer (mc) restored the lead and the hold cells.
Repairing at placement only (p40) is not enough: the tree took the slack
to -12.0 ps, and the tree stage's repair, aimed at 0, brought it back to
+25.7 ps only. The derivative (tp) and the grade
(gr) had SRAM pins outside the window already in lay-2, and the third
buffer put them inside; the grade keeps its repair at 0, its target.

Run e2-probe timed the pending bits of release 1.5 in the layout's timer
on the final layout of lay-4, once with the finish stage's parasitics and
once with those of signoff-22's run of ``meltwater_eco2``: pending bit 0
read +7.6 and +31.6 ps, bit 3 +17.2 and +37.1 ps, bits 1 and 2 +40.6 to
+66.9 ps. Sign-off's own timer gives +50.0 ps as the worst setup slack at
SS of the whole layout, so it reads these ends at +50.0 ps or more.

3. Final DEFs
-------------

The final DEF of each configuration, as lay-4 built it and signoff-22
rebuilt it in a fresh clone, is listed below.

=====================  ========================================  ==============================
Configuration          Final DEF MD5                             Build folder
=====================  ========================================  ==============================
release 1.1            a0e70f1e0e03ab1b93c1e97d9a853f2d          ``build/flow``
release 1.2 (ECO)      0fc4d2056dbd23554ff9836fe6a79dc4          ``build/eco1/flow``
release 1.3            fe441ffec7fdc8c9162b57d9e22ce300          ``build/two_pass/flow``
(two-pass derivative)
release 1.4 (spares)   97692b2df951f54fc4a219176c1ee0a2          ``build/spares/flow``
release 1.5 (flag 6)   c954c0de923192ce5b3878c366422a4d          ``build/eco2/flow``
release 1.6 (1.2 GHz)  067faa8ee5d1ae3f8305e4a8b93eca47          ``build/grade/flow``
=====================  ========================================  ==============================

4. Sign-off
-----------

Run signoff-22 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of 3047878 placed beside the project, with the build folder a link
under ``/var/cache``. It rebuilt every configuration to GDS and views,
proved each final netlist equal to its RTL, ran each whole sign-off and
every own check, and passed 117 steps in 191 min 57 s. Runs ci-34 and
other checks ran beside it for part of the time. The six sign-off steps
ended as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_spares: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS meltwater_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS meltwater_two_pass: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS meltwater_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record

Run ci-36 ran the test command alone on a fresh clone of f712f45, with an
empty home folder: 57 of 57 steps in 30 min 31 s. Ci-34 (3047878) and
ci-35 (30eb0d3) had passed the same 57 steps beside signoff-22.

``--record`` wrote ``runs/signoff.csv`` again, since the figures of the
new layouts moved by more than the record check's 2%; the committed
record is that file.

5. Figures
----------

The figures of every configuration are listed in the README, in the
Meltwater-IBP specification, section 17.4, in the integration notes,
section 16, and in the views datasheet, section 10, each naming this run.

6. Not run and open
-------------------

- Release 1.5's new ends keep +7.6 ps at SS on the finish stage's
  extraction (target +40 ps) and its quad paths lose 19.1 to 36.2 ps;
  sign-off reads the whole layout at +50.0 ps. The difference between
  the layout's timer and sign-off's on these ends was not examined.
- The derivative's SRAM-input hold class holds 225 cells against its line
  of 196; the three-pass D pin class 1,160 to 1,161 against 1,000.
- The SRAM clock window was not derived again for the 55 ps checks.
- The setup repair target and the third root buffer were judged on the
  layouts of release 1.7 alone; the trials show the final slack moving
  by tens of ps with small changes of the inputs.
