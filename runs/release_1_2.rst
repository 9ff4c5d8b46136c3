Release 1.2
===========

1. Release
----------

Release 1.2 of Meltwater-IBP is commit c864b1a. The tag ``v1.2`` points
at it as a convenience only, since a fresh clone holds no tags, and the
commit names the release. It adds the output bounds at 0x00D and
0x00E as an ECO on the final database of release 1.1, whose own build from the same commit wrote the final DEF of
release 1.1 again (MD5 46232c52f26a536c8d6b4d730baa0fbb). The ECO layout
is that of eco-9 (ECO DEF MD5 e2340a86bb9bcf712e4ae4cde4ec8c03). The
release was checked on fresh clones of c864b1a with sign-off version
1.6d, as listed below.

==========  ============================================================  ==========  ============================================
Run         Command                                                       Wall time   Verdict
==========  ============================================================  ==========  ============================================
ci-17       ``.ci/run`` with an empty home folder                         785 s       32 of 32 steps pass
signoff-15  ``make signoff SIGNOFF_FLAGS=--record``                       2,342 s     39 of 39 steps pass, SIGNOFF PASS of both
rel-4       ``signoff run signoff/meltwater_eco1.toml --release``         579 s       SIGNOFF PASS, nothing open
==========  ============================================================  ==========  ============================================

Runs signoff-15 and rel-4 ran in one clone placed beside the project, so
that the lock check could reach the locked files, with the build folder a
link under ``/var/cache``. The clone of ci-17 lay elsewhere and ran beside
signoff-15. Run signoff-15 also wrote the record again with
``--record``, and the clone was clean after it, so the committed record
stands.

The release and its tag first stood on commit 216d7da, where signoff-14
(39 of 39 steps, 2,222 s), rel-3 (659 s) and ci-15 (698 s) passed in the same way and
ci-16 passed on fd99799. A read of the change afterwards found that the
ECO's repair stage wrote the 2,259 tap and end cap cells as PLACED where
release 1.1 has them FIXED (the ECO record, section 3). Commit 1bb7b78
mends it and c864b1a shares the ECO stages' procedures; the ECO DEF
changed only in those cells' status (MD5 441fd764 to e2340a86), and the
release moved to c864b1a, with its tag, after the runs above.

2. Clean-checkout sign-off
--------------------------

``make signoff`` rebuilt release 1.1 from synthesis to GDS and views,
proved its final netlist equal to its RTL, ran its whole sign-off and the
own checks of release 1.1, and the proofs of mutants 93 and 12. It then
built the patched copy, applied the ECO, wrote the ECO's GDS and views,
proved the ECO netlist equal to the patched RTL (3 min 3 s), ran the whole
sign-off of the ECO configuration (576 s) and every own check on the ECO
layout. The two sign-off steps ended as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_eco1: 31 passed; not applicable: antenna, levels, record

3. Release bars
---------------

``signoff run signoff/meltwater_eco1.toml --release`` on the build of
signoff-15 (run rel-4) applied every check and the release bars. Some of
its verdict lines follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 124 s
   PASS  slack        36 of 36 items passed, 155 s
   PASS  frozen       6 of 6 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  power        3 of 3 items passed, 458 s
   PASS  drc          3 of 3 items passed, 519 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  faults       5 of 5 items passed, 28 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meltwater_eco1: 32 passed; not applicable: antenna, levels

4. Figures
----------

The figures of release 1.2 are listed below beside those of release 1.1,
both from run signoff-15 (the sign-off command's own figures and the own
checks of each layout).

=============================================  ======================  ======================
Figure                                         Release 1.2 (ECO)       Release 1.1
=============================================  ======================  ======================
Setup slack at SS, both modes                  +48.7 ps                +48.7 ps
Hold slack at FF, both modes                   +10.5 ps                +10.5 ps
Standard-cell area (``cell_area_um2``)         6,052.0 um2             5,985.5 um2
Power in the workload, TT                      55.37 mW                55.28 mW
SRAMs in it                                    36.88 mW                36.88 mW
Logic power                                    18.49 mW                18.40 mW
Static IR drop, VDD and VSS                    0.82%, 0.67%            0.82%, 0.67%
Synthesized cells                              28,361                  28,015
Standard cells after routing                   33,218                  32,789
Hold cells                                     1,646                   1,640
Wire length                                    301,133 um              291,902 um
Timed endpoints                                49,866                  49,499
Output rounding stage, final layout, SS        810.5 ps, 86.1%         774.7 ps, 82.3%
Register insertion mean, SS and FF             267.5 and 154.2 ps      266.9 and 154.0 ps
Register spread, SS and FF                     21.6 and 17.4 ps        21.3 and 17.5 ps
SRAM clock pins against the mean, SS           -112.3 to -101.3 ps     -111.8 to -100.8 ps
SRAM clock pins against the mean, FF           -57.9 to -46.6 ps       -57.7 to -46.4 ps
Clock gates                                    322                     318
Scan chain lengths                             1,159 to 1,191          1,159 to 1,160
Bench runs                                     12 of 12                10 of 10
Coverage, lines and branches                   586 of 586, 313 of 313  555 of 555, 295 of 295
Mutants, all and control                       27 of 30, 18 of 20      27 of 30, 18 of 20
Faults of the own checks                       5 of 5                  4 of 4
Latency                                        4,903 beats             4,903 beats
Outline, pin order, LEF, latency view          equal to release 1.1    equal to release 1.0
=============================================  ======================  ======================

The ECO's own targets are met: 435 cells added with the hold cells (at
most 800), 6 removed, all from the replaced cones, 0 cells of release 1.1
moved or resized, and 735 nets routed again (frozen check). All 71 new
flip-flops lie inside the register spread of release 1.1 at SS (266.6 to
273.4 ps) and FF (152.4 to 156.7 ps). The figures of release 1.1 equal
those of its release record, run signoff-12.

The earlier releases stay buildable from their commits: ``make
flow-final`` on fresh clones checked out at df435a6 and 3498300 (the tags
``v1.0`` and ``v1.1``) wrote their final DEFs again with MD5 a239e368188b276588de48af7df39227 (release 1.0) and
46232c52f26a536c8d6b4d730baa0fbb (release 1.1), as their release records
give.

5. Open
-------

- The SRAM has no layout in the platform, so every figure through it is
  an estimate, as in release 1.1.
- The last step of the proof of mutant 12 (Mutants 10) is argued, not
  checked by a tool; mutant 2 is an unread input bit.
- The output arc to ``m_axis_tvalid`` grew by 22.9 ps at SS and the worst
  register to output path lost 36.2 ps of slack (views datasheet,
  section 5), inside the port budget.
- DRC ran on the 74 of 368 windows that the sign-off command draws.
