Release 1.5
===========

1. Release
----------

Release 1.5 of Meltwater-IBP is commit 241e8fb, which first carried this
record. The tag ``v1.5`` points at it as a convenience only, since a fresh
clone may hold no tags. It adds flag 6 (``range_clamped``) to the spare revision of
release 1.4 as a change of the metal and via layers alone (Meltwater-IBP
specification, section 15): every placed cell of release 1.4, fill and
spares included, keeps its master, place and orientation, and the flag is
made of 55 spare cells, 9 moved pins of existing cells and the wiring of
116 nets. The release was built and checked on fresh clones of commit
f4d6918, as listed below. The commits after it change documents and
records only (``git diff --stat f4d6918`` lists ``README.md`` and
``runs/``), so the release commit builds the same results. The commits
after the release add to the records and the tools notes
(``tools/README.rst`` and ``tools/logs/``), and 98a46e7 tidies
``flow/metal_plan.py`` with its plan file byte-identical and the final
DEF unchanged; run ci-29 passed on it.

==========  ===================================================================  ==========  ================================================
Run         Command                                                              Wall time   Verdict
==========  ===================================================================  ==========  ================================================
signoff-20  ``make signoff SIGNOFF_FLAGS=--record``                              5,052 s     91 of 91 steps pass, SIGNOFF PASS of all five
rel-7       ``signoff run signoff/meltwater_eco2.toml --release``                517 s       SIGNOFF PASS, nothing open
make-2      ``make`` with no target                                              680 s       every view built, committed views byte-equal
ci-26       ``.ci/run`` with an empty home folder                                1,480 s     49 of 49 steps pass
ci-27       ``.ci/run`` with an empty home folder, on 241e8fb                    1,302 s     49 of 49 steps pass
pin-1       ``make pin-order`` in a clone with its tags deleted                  1 s         exit 0, pin order file unchanged
==========  ===================================================================  ==========  ================================================

Runs signoff-20 and rel-7 ran in one clone placed beside the project, so
that the lock check could reach the locked files, with the build folder a
link under ``/var/cache``. Runs ci-26 and make-2 ran in clones of their
own at the same time as signoff-20, and run ci-27 on a fresh clone of the
release commit itself, alone on the machine. Run signoff-20 wrote the record again
with ``--record``, and the clone was clean after it, so the committed
record stands.

2. Final DEFs
-------------

The final DEF of each configuration, as rebuilt by signoff-20 and again by
make-2, is listed below. Releases 1.1 to 1.4 rebuilt byte for byte to
their release records, and release 1.5's sum is that of runs flag-1 and
so-eco2-2.

=====================  ========================================  ==============================
Configuration          Final DEF MD5                             Build folder
=====================  ========================================  ==============================
release 1.1            46232c52f26a536c8d6b4d730baa0fbb          ``build/flow``
release 1.2 (ECO)      e2340a86bb9bcf712e4ae4cde4ec8c03          ``build/eco1/flow``
release 1.3            0d9e813df0291509f38430fceda8bddd          ``build/two_pass/flow``
(two-pass derivative)
release 1.4 (spares)   850ef724cf643c13573e3063c3b288b5          ``build/spares/flow``
release 1.5 (flag 6)   100af367afb18e1da60cce4eaf419194          ``build/eco2/flow``
=====================  ========================================  ==============================

3. Sign-off
-----------

``make signoff`` rebuilt release 1.1, applied the ECO of release 1.2,
placed the spares of release 1.4, made the change of release 1.5 on them
and built the derivative from its patch, each to GDS and views, proved
each final netlist equal to its RTL, ran each whole sign-off and every own
check. The five sign-off steps ended as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_spares: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS meltwater_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS meltwater_two_pass: 30 passed; not applicable: frozen, antenna, levels, record

Run rel-7 applied the release bars to release 1.5 on the build of
signoff-20. Some of its verdict lines follow.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 126 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  frozen       5 of 5 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  gatesim      24 of 24 items passed, 481 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meltwater_eco2: 31 passed; not applicable: antenna, levels, faults

4. Figures
----------

The figures of release 1.5 beside those of release 1.4 are in the change's
record (``flag_1_5``, sections 3 to 5). Signoff-20 gave the sign-off
figures of so-eco2-2 again: setup +48.7 ps at SS, hold +9.8 ps at FF,
standard-cell area 6,152.5 um2, power 55.52 mW in the workload (36.88 mW
of it the SRAMs, an estimate), IR drop 0.82% and 0.67%, cells added,
removed, moved and resized 0, and the six committed views equal. Its own
checks of the changed layout repeated the figures of flag-1 and checks-1:
the used spare cells on their chains, scan shift 2,237 bits with none
wrong, the floorplan, SLVT, fanout and stage share items, and the
equivalence of the final netlist with the patched RTL.

5. Hand-off
-----------

``make`` with no target builds the hand-off views of the five
configurations, and run make-2 ran it on a fresh clone. Every committed
view equalled its build byte for byte: the LEF, pin order and latency
shared by releases 1.1, 1.2, 1.4 and 1.5, the Liberty pair and SDC of each
of the four (``views/release_1_1``, ``views``, ``views/spares``,
``views/release_1_5``) and the six views of the derivative. The
integration notes (section 14) and the views datasheet (section 8) tell
the chip team that only metal and via layers differ from release 1.4,
what the flag is, which views change and how many spares remain.

6. Not run and open
-------------------

- The sign-off draw of mutants holds none in the flag logic. Six faults of
  the flag logic were planted by hand in scratch copies and each was
  caught by a range run; they are not kept as a check of the project.
- The floorplan check's distance item still counts the 12 groups that the
  change uses as complete groups, so it measures the placement of release
  1.4, not the spares that remain for a later change.
- The change's picture draws each connection as a straight line, not its
  routed wire.
- The test command grew to 21 min 42 s alone (ci-27) and 24 min 40 s
  beside a sign-off build (ci-26), above the aim of 20 minutes. The mutation check of the release 1.2 copy
  and the planted faults of the spare floorplan check moved to
  ``make signoff`` to make room.
- The scan chain record walk and the routing tail of the change stage
  repeat about 15 lines each of the release 1.2 ECO stage and the spare
  stage, whose released scripts were left as they are.
- The SRAM has no layout in the kit: it is an empty cell in the GDS and a
  black box in DRC and LVS, and paths through it, power and IR drop are
  estimates. DRC runs on the windows that the sign-off command draws.
- The open items of releases 1.2 to 1.4 stand (mutant 12's last step
  argued, the output arc of release 1.2, the three-pass D pin class, the
  test enable check's coverage of gates, the two repair cells of release
  1.4 with no better tap searched).
