Release 1.0
===========

1. Release
----------

Release 1.0 of Meltwater-IBP is commit df435a6. The tag ``v1.0`` points
at it as a convenience only, since a fresh clone holds no tags, and the
commit names the release. Its layout is that of route 3 (commit
a47e2d9). The builds of signoff-7 to signoff-9 and of ci-6 to ci-8 each
wrote a final DEF with the same checksum (MD5
a239e368188b276588de48af7df39227).
The RTL is frozen at commit d6d4c18 with the outline. The release was
checked on fresh clones of df435a6 with sign-off version 1.6d, as listed
below.

=========  ========================================================  ==========  ===========================================
Run        Command                                                   Wall time   Verdict
=========  ========================================================  ==========  ===========================================
ci-8       ``.ci/run`` with an empty home folder                     472 s       22 of 22 steps pass
signoff-9  ``make signoff SIGNOFF_FLAGS=--record``                   789 s       17 of 17 steps pass, SIGNOFF PASS
rel-1      ``signoff run signoff/meltwater.toml --release``          606 s       SIGNOFF PASS, nothing open
=========  ========================================================  ==========  ===========================================

Runs signoff-9 and rel-1 ran in one clone placed beside the project, so
that the lock check could reach the locked files, with the build folder a
link under ``/var/cache``. The clone of ci-8 lay elsewhere, and ci-8 ran
beside signoff-9.

2. Clean-checkout sign-off
--------------------------

``make signoff`` rebuilt synthesis, the layout to GDS with the ECO stage
and the views, proved the final netlist equal to the RTL, ran the whole
sign-off command (581 s) and then the own checks: floorplan and scan
targets, SLVT share and register fanout on the placed and final layouts,
stage share on both, the clock figures, the class report, the four-state
reset check, the SRAM order check, the proof of mutant 95, the scan shift
simulation and the latency check. Its sign-off step ended as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record

The record check is not applicable in a run that writes the record, and
``runs/signoff.csv`` came out unchanged.

3. Release bars
---------------

``signoff run signoff/meltwater.toml --release`` on the build of
signoff-9 applied every check and the release bars. Its verdict lines
follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  bench        12 of 12 items passed, 71 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  macros       7 of 7 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 153 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  crossings    4 of 4 items passed, 160 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  corners      11 of 11 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 217 s
   PASS  frozen       6 of 6 items passed, 236 s
   PASS  exceptions   3 of 3 items passed, 284 s
   PASS  constrained  19 of 19 items passed, 284 s
   PASS  clocks       10 of 10 items passed, 285 s
   PASS  sdc          20 of 20 items passed, 285 s
   PASS  gatesim      18 of 18 items passed, 302 s
   PASS  routing      5 of 5 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  power        3 of 3 items passed, 426 s
   PASS  drc          3 of 3 items passed, 524 s
   PASS  ir           2 of 2 items passed, 533 s
   PASS  rtl          7 of 7 items passed, 575 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 12 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meltwater: 32 passed; not applicable: antenna, levels

``report.json`` of the run gives ``"release": true`` and no check left
out. The antenna check has nothing to judge because the kit has no
antenna rules, and the levels check because the block holds no hardened
block. The record check compared all 14 figures with ``runs/signoff.csv``,
and each equals its recorded value.

4. Figures against the README
-----------------------------

Every figure of the README's table was compared with the release runs.
The table below lists them, with the run that gave each in the release.

==================================================  ==========================  ==========================  =======
Figure                                              README (signoff-7)          Release (signoff-9, rel-1)  Change
==================================================  ==========================  ==========================  =======
Quad rate                                           100%                        100%                        0
Latency margin, latency                             41 beats, 4,903             41 beats, 4,903             0
Bench runs, gate-level bench                        9 of 9, 18 of 18            9 of 9, 18 of 18            0
Coverage of lines and branches                      100%, 100%                  100%, 100%                  0
Mutants caught, all and control                     30 of 30, 18 of 20          30 of 30, 18 of 20          0
Cells synthesized, after routing                    39,587, 47,829              39,587, 47,829              0
Setup slack at SS                                   +48.4 ps                    +48.4 ps                    0
Hold slack at FF                                    +8.6 ps                     +8.6 ps                     0
Clock insertion mean, SS and FF                     184.7 ps, 107.5 ps          184.7 ps, 107.5 ps          0
ECO cells added, moved, nets routed again           13, 0, 26                   13, 0, 26                   0
IR drop, power                                      1.43%, 63.4 mW              1.43%, 63.4 mW              0
DRC beyond a stock block, LVS                       0, pass                     0, pass                     0
Committed views equal to a rebuild                  6 of 6                      6 of 6                      0
Die area                                            34,047.7 um2                34,047.7 um2                0
Utilization, routed                                 57.0%                       57.0%                       0
SLVT share, placed and routed                       5.5%, 4.6%                  5.5%, 4.6%                  0
Register fanout, placed and routed                  26, 27                      26, 27                      0
Stage share, final layout                           81.0% to 89.0%              81.0% to 89.0%              0
Four-state cycles with an unknown control output    0 of 3,220                  0 of 3,220                  0
SRAM order check                                    9 of 9 runs                 9 of 9 runs                 0
Faults of the own checks caught                     3 of 3                      3 of 3                      0
Scan shift bits                                     2,053 of 2,053              2,053 of 2,053              0
==================================================  ==========================  ==========================  =======

No figure moved, so nothing needed tracing before the release. The
stage-share, clock and class reports of signoff-9 are byte-identical to
those of signoff-7.

5. Not run or not judged
------------------------

The SRAM has no layout in the platform, so it is an empty cell in the GDS
and a black box in DRC and LVS, and figures that rest on its typical-only
model (paths through an SRAM, power and IR drop) are estimates. DRC ran
on the windows that the sign-off command draws, 74 of the die's 368. The
kit has no antenna rules and no LVS deck beyond the metal trace that the
command makes. The proof of mutant 95 covers the pass 3 store with its
macro pins and assumes that an idle macro ignores its address and write
data. No test patterns are generated for the scan chains, and the timing
views hold no scan shift mode.

6. After the tag
----------------

The commit that adds this record changes only documents and run records.
The test command on a fresh clone of it (run ci-9, commit 1c0db73, empty
home folder) passed its 22 steps in 461 s.

Two later commits merged repeated code without a change of behaviour:
the twin setup and hold searches of the class report (e59f4cb, report
byte-identical) and the three copies of the clock arrival reader of the
layout scripts (21b0ad1, final DEF with the same checksum and every
stage summary and clock report unchanged). The test command on a fresh
clone of 21b0ad1 (run ci-10) passed its 22 steps in 435 s. These commits
come after df435a6, which stays release 1.0.
