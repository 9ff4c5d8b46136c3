Release 1.1
===========

1. Release
----------

Release 1.1 of Meltwater-IBP is commit 3498300. The tag ``v1.1`` points
at it as a convenience only, since a fresh clone holds no tags, and the
commit names the release. Its layout is that of flow-11 (commit
b10a1db, with the hold loss listing of 3a3d6fc). The builds of signoff-11,
signoff-12 and ci-11 each wrote a final DEF with the same checksum (MD5
46232c52f26a536c8d6b4d730baa0fbb).
The release was checked on fresh clones of 3498300 with sign-off version
1.6d, as listed below.

==========  ========================================================  ==========  ===========================================
Run         Command                                                   Wall time   Verdict
==========  ========================================================  ==========  ===========================================
ci-11       ``.ci/run`` with an empty home folder                     312 s       23 of 23 steps pass
signoff-12  ``make signoff SIGNOFF_FLAGS=--record``                   668 s       19 of 19 steps pass, SIGNOFF PASS
rel-2       ``signoff run signoff/meltwater.toml --release``          498 s       SIGNOFF PASS, nothing open
==========  ========================================================  ==========  ===========================================

Runs signoff-12 and rel-2 ran in one clone placed beside the project, so
that the lock check could reach the locked files, with the build folder a
link under ``/var/cache``. The clone of ci-11 lay elsewhere, and ci-11 ran
beside signoff-12. The clone of signoff-12 was clean after the run, so the
record that it wrote equals the committed one.

2. Clean-checkout sign-off
--------------------------

``make signoff`` rebuilt synthesis, the layout to GDS with the ECO stage
and the views, proved the final netlist equal to the RTL, ran the whole
sign-off command (507 s) and then the own checks: floorplan and scan
targets, SLVT share and register fanout on the placed and final layouts,
stage share on both, the clock figures with the SRAM clock window, the
class report, the hold loss report, the four-state reset check, the test
enable check, the SRAM order check, the proof of mutant 93 (the former 95),
the scan shift simulation and the latency check. Its sign-off step ended
as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record

3. Release bars
---------------

``signoff run signoff/meltwater.toml --release`` on the build of
signoff-12 applied every check and the release bars. Some of its verdict
lines follow.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 108 s
   PASS  frozen       6 of 6 items passed, 121 s
   PASS  power        3 of 3 items passed, 401 s
   PASS  ir           2 of 2 items passed, 486 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 10 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meltwater: 32 passed; not applicable: antenna, levels

4. Figures against the README
-----------------------------

Each figure of the README's table for release 1.1 was read again from the
logs of signoff-12 and rel-2, as listed below. None differs.

========================================  =================================  ===================================
Figure                                    README                             Runs
========================================  =================================  ===================================
Setup at SS, hold at FF                   +48.7 ps, +10.5 ps                 0.048657 ns, 0.010539 ns (both)
Standard-cell area                        5,985.5 um2                        ``cell_area_um2=5985.5``
Power, logic power                        55.3 mW, 18.4 mW                   ``power_mw=55.279``, SRAMs 36.88 mW
Cells                                     28,015 and 32,789                  ``synth_cells=28015``, cell check
Hold cells                                1,640                              class report
SRAM lead at SS and FF                    -111.8 to -100.8, -57.7 to -46.4   clock figures
IR drop on VDD                            0.82%                              0.81643%
Mutants, control mutants                  27 of 30, 18 of 20                 mutation check
Stage share, final and placed             82.3 to 87.9%, 80.2 to 87.8%       stage share checks
Scan shift                                2,049 bits                         scan shift simulation
========================================  =================================  ===================================

The power split between the SRAMs and the logic is summed from the cells
of the power report, as runs/recovery_1_1.rst describes. The sign-off
command gives only the total.
