Release 1.3
===========

1. Release
----------

Release 1.3 of Meltwater-IBP is commit c927ccd. The tag ``v1.3`` points
at it as a convenience only, since a fresh clone holds no tags, and the
commit names the release. It adds the two-pass derivative (Meltwater-IBP
specification, section 13), a second macro with two correction passes and
five SRAMs, beside the three-pass block of releases 1.1 and 1.2, whose
sources stay as they were. The derivative's locked limits now hold its
frozen outline as a goal (die area at most 21,171 um2). The release was
built and checked on fresh clones of commit 79f3932 with sign-off version
1.6d, as listed below. The commits after it up to c927ccd change
documents and records only (``git diff --stat 79f3932 c927ccd`` lists
``README.md``, ``doc/``, ``runs/`` and ``views/README.rst``, the views
datasheet), so the release commit builds the same results.

==========  ============================================================  ==========  ================================================
Run         Command                                                       Wall time   Verdict
==========  ============================================================  ==========  ================================================
ci-21       ``.ci/run`` with an empty home folder                         912 s       39 of 39 steps pass
signoff-18  ``make signoff SIGNOFF_FLAGS=--record``                       2,926 s     59 of 59 steps pass, SIGNOFF PASS of all three
rel-5       ``signoff run signoff/meltwater_two_pass.toml --release``     461 s       SIGNOFF PASS, nothing open
==========  ============================================================  ==========  ================================================

Runs signoff-18 and rel-5 ran in one clone placed beside the project, so
that the lock check could reach the locked files, with the build folder a
link under ``/var/cache``. The clone of ci-21 lay elsewhere and ran beside
signoff-18. Run signoff-18 wrote the record again with ``--record``, and
the clone was clean after it, so the committed record stands.

2. Final DEFs
-------------

The final DEF of each configuration, as rebuilt by signoff-18, is listed
below. Releases 1.1 and 1.2 rebuilt byte for byte, as in signoff-15 to
signoff-17. The derivative's sum is that of runs tp-4, tp-5, signoff-17
and classes-2, and a later release can show that it rebuilds equal.

=====================  ========================================  ==============================
Configuration          Final DEF MD5                             Build folder
=====================  ========================================  ==============================
release 1.1            46232c52f26a536c8d6b4d730baa0fbb          ``build/flow``
release 1.2 (ECO)      e2340a86bb9bcf712e4ae4cde4ec8c03          ``build/eco1/flow``
two-pass derivative    0d9e813df0291509f38430fceda8bddd          ``build/two_pass/flow``
=====================  ========================================  ==============================

3. Sign-off
-----------

``make signoff`` rebuilt release 1.1, applied the ECO of release 1.2 and
built the derivative from its patch, each from synthesis to GDS and views,
proved each final netlist equal to its RTL, ran each whole sign-off and
every own check, and the proofs of the equal mutants of each. The three
sign-off steps ended as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_two_pass: 30 passed; not applicable: frozen, antenna, levels, record

Run rel-5 applied the release bars to the derivative on the build of
signoff-18. Some of its verdict lines follow.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 84 s
   PASS  slack        36 of 36 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  power        3 of 3 items passed, 293 s
   PASS  drc          3 of 3 items passed, 298 s
   PASS  ir           2 of 2 items passed, 340 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 37 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meltwater_two_pass: 31 passed; not applicable: frozen, antenna, levels

4. Figures
----------

The figures of the derivative are listed below beside those of release
1.2. The derivative's are from signoff-18 (the sign-off command's figures
and the own checks of its layout), and equal those of tp-5. Those of
release 1.2 are from signoff-15, which signoff-18 rebuilt byte for byte.
Figures through an SRAM are estimates, because its model is typical only.

=============================================  ======================  ======================
Figure                                         Derivative              Release 1.2
=============================================  ======================  ======================
Die                                            178.20 x 118.80 um      225.99 x 150.66 um
Die area (goal)                                21,170 um2 (21,171)     34,048 um2 (34,048)
Utilization, routed                            56.6%                   53.5%
SRAMs                                          5                       8
Synthesized cells, flip-flops                  21,055, 6,098           28,361, 9,350
Standard cells after routing                   24,266                  33,218
Standard-cell area                             4,191.8 um2             6,052.0 um2
Hold cells (budget)                            884 (1,304)             1,646 (2,000)
Setup slack at SS, both modes                  +51.1 ps                +48.7 ps
Hold slack at FF, both modes                   +10.9 ps                +10.5 ps
Power in the workload, TT                      36.54 mW                55.37 mW
SRAMs in it                                    23.14 mW                36.88 mW
Static IR drop, VDD and VSS                    0.68%, 0.67%            0.82%, 0.67%
Wire length                                    215,410 um              301,133 um
Timed endpoints                                32,502                  49,866
Bench runs                                     12 of 12                12 of 12
Mutants, all and control                       27 of 30, 19 of 20      27 of 30, 18 of 20
Faults of the own checks                       3 of 3                  5 of 5
Latency, margin                                3,922 beats, 46         4,903 beats, 41
Scan chains                                    8 of 762 to 763         8 of 1,159 to 1,191
Scan shift of the final netlist                2,054 bits, 0 wrong     2,226 bits, 0 wrong
Stage share, final                             80.7% to 87.2%          83.8% to 87.9%
Register insertion mean, SS and FF             227.6 and 133.3 ps      267.5 and 154.2 ps
SRAM clock pins against the mean, SS           -102.0 to -91.9 ps      -112.3 to -101.3 ps
SRAM clock pins against the mean, FF           -53.5 to -42.8 ps       -57.9 to -46.6 ps
DRC windows                                    44 of 216               74 of 368
Committed views equal to the build             6 of 6                  6 of 6
=============================================  ======================  ======================

The closure record of the derivative by class is ``paths_by_class_two_pass``
(run classes-2): every class keeps its setup target, and every hold class
lies within the budget of specification section 13.10, the D pin class
nearest at 597 of 652 cells.

5. Hand-off
-----------

``make`` with no target now builds the hand-off views of the three
configurations. The derivative's set is its GDS, LEF, Liberty at SS and
FF, routed netlist, SPEF, SDC, pin order and latency (3,922 beats, 3,924
cycles at full rate), written by ``make two-pass-views``. Its six
committed views equal the build of signoff-18 (rebuilt check, 6 of 6),
and a rebuild from an empty views folder on the working build wrote all
nine files with the six committed ones byte-equal. The integration notes
(section 12) and the views datasheet (section 6) give the chip team the
derivative's outline, pins, keep-out, clock, latency and flush, power, IR
drop, straps, scan and its differences from the three-pass block.

6. Not run and open
-------------------

- The SRAM has no layout in the kit. It is an empty cell in the GDS and a
  black box in DRC and LVS, and the figures that rest on its typical-only
  model are estimates: paths through an SRAM, power (23.14 mW of the
  derivative's 36.54 mW) and IR drop.
- DRC runs on the windows that the sign-off command draws, 44 of the
  derivative's 216; the rest were not run.
- Mutant 12 (14 in the derivative's present draw): the proof shows the
  registers that the index path reads equal and the cone contained; the
  last step to equal ports is argued, and the proof takes the clock gate
  model as given and covers the functional mode only (mutants record,
  Mutants 10 to 12).
- Mutant 16 of the derivative's earlier draw (SRAM 1's write bit 109) is
  settled by a load count on the synthesized netlist, not by equivalence,
  because the unreset register can drive a 1 at the pin before its first
  load. It is not in the present draw.
- The class report's output port slack (+251.1 ps) and sign-off's own
  output item (+277.8 ps) differ by 26.7 ps at the same end. The gap was
  traced after the release (run trace-1, record of classes-2): the two
  timers time the port budget's reference clock on different sides, and
  the class report gives the more pessimistic reading.
- ``make`` with no target was not run on its own from a clean checkout; the
  same targets ran inside signoff-18.
- Release 1.2's open items stand: the output arc grew by 22.9 ps, the
  hold-loss report is not run on the ECO layout, the three-pass D pin
  class is 119 cells over its line, and the test enable check reads back
  the words of 111 of the 322 clock gates.
