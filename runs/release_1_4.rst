Release 1.4
===========

1. Release
----------

Release 1.4 of Meltwater-IBP is commit e26cfd8, which first carried this
record. The tag ``v1.4`` points at it as a
convenience only, since a fresh clone holds no tags. It adds the spare-cell
revision of the three-pass block (Meltwater-IBP specification, section
14): release 1.2 with 45 groups of 17 tied spare cells placed across its
logic, as a revision of all layers, with the function, ports, pin order,
outline, LEF and latency of release 1.2 and every placed cell of release
1.2 in its place. The release was built and checked on fresh clones of
commit eea8e8e, as listed below. The commits after it change documents
and records only (``git diff --stat eea8e8e`` lists ``README.md``,
``doc/``, ``runs/`` and ``views/README.rst``), so the release commit
builds the same results.

==========  ===================================================================  ==========  ================================================
Run         Command                                                              Wall time   Verdict
==========  ===================================================================  ==========  ================================================
signoff-19  ``make signoff SIGNOFF_FLAGS=--record``                              4,409 s     73 of 73 steps pass, SIGNOFF PASS of all four
rel-6       ``signoff run signoff/meltwater_spares.toml --release``              670 s       SIGNOFF PASS, nothing open
make-1      ``make`` with no target                                              633 s       every view built, committed views byte-equal
ci-24       ``.ci/run`` with an empty home folder, on 4947c20                    1,312 s     45 of 45 steps pass
ci-25       ``.ci/run`` with an empty home folder, on e26cfd8                    1,331 s     45 of 45 steps pass
==========  ===================================================================  ==========  ================================================

Runs signoff-19 and rel-6 ran in one clone placed beside the project, so
that the lock check could reach the locked files, with the build folder a
link under ``/var/cache``. Run make-1 ran in a second clone beside it, at
the same time as signoff-19. Run signoff-19 wrote the record again with
``--record``, and the clone was clean after it, so the committed record
stands. Run ci-24 ran on a fresh clone of 4947c20, which differs from
eea8e8e in documents and records only, and run ci-25 on the release
commit itself, alone on the machine. A first attempt at signoff-19 stopped in the derivative's steps
when the machine's disk filled with the build folders of earlier clones;
the folders were removed and the run was made again from a fresh clone.

2. Final DEFs
-------------

The final DEF of each configuration, as rebuilt by signoff-19 and again by
make-1, is listed below. Releases 1.1, 1.2 and 1.3 rebuilt byte for byte
to their release records. The spare revision's sum is that of runs
spare-1 and make-1, and a later release can show that it rebuilds equal.

=====================  ========================================  ==============================
Configuration          Final DEF MD5                             Build folder
=====================  ========================================  ==============================
release 1.1            46232c52f26a536c8d6b4d730baa0fbb          ``build/flow``
release 1.2 (ECO)      e2340a86bb9bcf712e4ae4cde4ec8c03          ``build/eco1/flow``
release 1.3            0d9e813df0291509f38430fceda8bddd          ``build/two_pass/flow``
(two-pass derivative)
release 1.4 (spares)   850ef724cf643c13573e3063c3b288b5          ``build/spares/flow``
=====================  ========================================  ==============================

3. Sign-off
-----------

``make signoff`` rebuilt release 1.1, applied the ECO of release 1.2,
placed the spares of release 1.4 on it and built the derivative from its
patch, each to GDS and views, proved each final netlist equal to its RTL,
ran each whole sign-off and every own check. The four sign-off steps ended
as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_spares: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS meltwater_two_pass: 30 passed; not applicable: frozen, antenna, levels, record

Run rel-6 applied the release bars to the spare revision on the build of
signoff-19. Some of its verdict lines follow.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  frozen       7 of 7 items passed, 214 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  power        3 of 3 items passed, 564 s
   PASS  drc          3 of 3 items passed, 618 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meltwater_spares: 31 passed; not applicable: antenna, levels, faults

4. Figures
----------

The spare revision's figures beside those of release 1.2 are in the
revision's record (``spares_1_4``, section 6). Signoff-19 gave the same
sign-off figures as run spare-2: setup +48.7 ps at SS, hold +9.8 ps at FF,
standard-cell area 6,152.5 um2, power 55.50 mW in the workload (36.88 mW
of it the SRAMs, an estimate), IR drop 0.82%, 0 DRC violations, cells
added 767, moved 0, resized 0, removed 0, and 213 nets rerouted. Its own
checks of the spare layout repeated the figures of spare-1: 45 complete
groups, greatest distance 20.6 um, 90 spare flip-flops inside the register
spread at SS and FF, no tapped net's ends below 10 ps of hold at FF, scan
shift 2,226 bits with none wrong, and each fault of the floorplan and
unconstrained-end checks seen to fail.

5. Hand-off
-----------

``make`` with no target builds the hand-off views of the four
configurations, and run make-1 ran it alone on a fresh clone. Every
committed view equalled its build byte for byte: the LEF, pin order and
latency shared by releases 1.1, 1.2 and 1.4, the Liberty pair and SDC of
each of the three (``views/release_1_1``, ``views``, ``views/spares``) and
the six views of the derivative. The integration notes (section 13) and
the views datasheet (section 7) tell the chip team which views change with
the spare revision, that its footprint does not, and how a metal-only
change will use the spares.

6. Not run and open
-------------------

- Two repair cells (``spare_fix_hold6868``, ``spare_fix_hold6869``) mend
  the hold of two input paths whose capture clock the taps of groups c00r0
  and c01r0 delayed and whose port reference moved. A better tap for those
  gates was not searched on the routed layout, so the rule that repair
  cells stand only where no better tap serves is not shown for them.
- The unconstrained-end check lists 0 spare ends, because the timer carries
  the tie constants and the spare data pins are no timing ends. Its
  listing by prefix has not been exercised by a spare end.
- The four-state, test enable, SRAM order and latency checks run on the RTL
  and the testbench, which the revision does not change; the runs of
  release 1.2 in signoff-19 stand for it.
- The frozen table has no entry for fill, though the plan listed one: the
  sign-off command leaves fill out of the check and refuses an except entry
  that matches no change.
- ``make pin-order``, which writes the committed pin order file from the
  views at tag ``v1.0``, needs that tag, which a fresh clone from a remote
  may not hold. No build or test target calls it.
- The SRAM has no layout in the kit: it is an empty cell in the GDS and a
  black box in DRC and LVS, and paths through it, power and IR drop are
  estimates. DRC runs on the windows that the sign-off command draws.
- The open items of releases 1.2 and 1.3 stand (mutant 12's last step
  argued, the output arc of release 1.2, the three-pass D pin class, the
  test enable check's coverage of gates).
