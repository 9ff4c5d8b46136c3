Release 1.6
===========

1. Release
----------

Release 1.6 of Meltwater-IBP is commit 5960571, which first carried this
record. The tag ``v1.6`` points at it as a convenience only, since a
fresh clone may hold no tags. It is the three-pass block with the function
of release 1.5, laid out anew and signed off with ``clk`` at 833 ps
(1.2 GHz) for the chip's faster bin, with the write-data selects copied
per SRAM and the spare groups placed before global placement
(Meltwater-IBP specification, section 16). The release was built and
checked on fresh clones of commit 9acfeb3, as listed below. The commits
after it change documents and records only (``git diff --stat 9acfeb3``
lists ``README.md``, ``doc/specification.rst`` and ``runs/``), so the
release commit builds the same results.

==========  ===================================================================  ==========  ================================================
Run         Command                                                              Wall time   Verdict
==========  ===================================================================  ==========  ================================================
signoff-21  ``make signoff SIGNOFF_FLAGS=--record``                              5,004 s     112 of 112 steps pass, SIGNOFF PASS of all six
rel-8       ``signoff run signoff/meltwater_1200mhz.toml --release``             568 s       SIGNOFF PASS, nothing open     
make-3      ``make`` with no target                                              472 s       every view built, committed views byte-equal
ci-31       ``.ci/run`` with an empty home folder, on 9acfeb3                    993 s       53 of 53 steps pass
ci-32       ``.ci/run`` with an empty home folder, on 5960571                    812 s       53 of 53 steps pass
==========  ===================================================================  ==========  ================================================

Runs signoff-21 and rel-8 ran in one clone placed beside the project, so
that the lock check could reach the locked files, with the build folder a
link under ``/var/cache``. Run make-3 ran alone in a clone of its own
after them, run ci-31 alone on a fresh clone before them, and run ci-32
alone on a fresh clone of the release commit itself. Run
signoff-21 wrote the record again with ``--record``, and the clone was
clean after it, so the committed record stands.

2. Final DEFs
-------------

The final DEF of each configuration, as rebuilt by signoff-21, is listed
below. Releases 1.1 to 1.5 rebuilt byte for byte to their release records,
and the grade's sum is that of runs g16-write and so-grade-2.

=====================  ========================================  ==============================
Configuration          Final DEF MD5                             Build folder
=====================  ========================================  ==============================
release 1.1            46232c52f26a536c8d6b4d730baa0fbb          ``build/flow``
release 1.2 (ECO)      e2340a86bb9bcf712e4ae4cde4ec8c03          ``build/eco1/flow``
release 1.3            0d9e813df0291509f38430fceda8bddd          ``build/two_pass/flow``
(two-pass derivative)
release 1.4 (spares)   850ef724cf643c13573e3063c3b288b5          ``build/spares/flow``
release 1.5 (flag 6)   100af367afb18e1da60cce4eaf419194          ``build/eco2/flow``
release 1.6 (1.2 GHz)  cae417e0e3d41bdc9ba39b68a1391206          ``build/grade/flow``
=====================  ========================================  ==============================

3. Sign-off
-----------

``make signoff`` rebuilt release 1.1, applied the ECO of release 1.2,
placed the spares of release 1.4, made the change of release 1.5 on them,
built the derivative and the grade from their patches, each to GDS and
views, proved each final netlist equal to its RTL and the grade's RTL
equal to the release 1.5 netlist, ran each whole sign-off and every own
check. The six sign-off steps ended as follows.

.. code-block:: text

   SIGNOFF PASS meltwater: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS meltwater_spares: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS meltwater_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS meltwater_two_pass: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS meltwater_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record

Some lines of the grade's sign-off step follow.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 91 s

Run rel-8 applied the release bars to the grade on the build of
signoff-21. Some of its verdict lines follow.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  slack        36 of 36 items passed, 99 s
   PASS  gatesim      24 of 24 items passed, 360 s
   PASS  drc          3 of 3 items passed, 363 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 88 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meltwater_1200mhz: 31 passed; not applicable: frozen, antenna, levels

4. Figures
----------

The grade's figures are in its record (``grade_1_6``) and the targets of
the specification, section 16.10. Signoff-21 gave the sign-off figures of
so-grade-2 again: setup +24.5 ps at SS, hold +10.3 ps at FF, standard-cell
area 6,134.0 um2 with the spares, power 61.05 mW in the workload (40.01 mW
of it the SRAMs, an estimate), 28,871 cells at synthesis and 49,926 timed
endpoints. Its own checks of the grade repeated the figures of g16-write:
the floorplan with 45 spare groups at 20.5 um at most, SLVT 10.50%,
fanout, the stage share, the SRAM clock pins inside the window, the SRAM
inputs by pin kind (write data +117.7 ps, address +74.4 ps), the scan
shift through the grade's chains, and both equivalences.

5. Hand-off
-----------

``make`` with no target builds the hand-off views of the six
configurations, and run make-3 ran it alone on a fresh clone of 9acfeb3.
Every committed view equalled its build byte for byte: the LEF, pin order
and latency shared by releases 1.1, 1.2, 1.4, 1.5 and 1.6, the Liberty
pair and SDC of each of the five (``views/release_1_1``, ``views``,
``views/spares``, ``views/release_1_5``, ``views/release_1_6``) and the
six views of the derivative, and the grade's final DEF came out with the
sum above. The
integration notes (section 15) and the views datasheet (section 9) tell
the chip team what differs from release 1.5 (the period, the Liberty
pair, the SDC, power, the clock insertion delay and the spares, placed
anew) and what does not (ports, pin order, outline, keep-out, LEF,
latency).

6. Not run and open
-------------------

- The grade's spare groups were placed before the logic, on every grid
  cell with at least 5% free rows, so some stand where little logic
  landed. Their flip-flops stand as plain twins until global routing, so
  the floorplan check reads the grade's final DEF only.
- Useful skew was not derived again for 833 ps, and the released ECO
  stage, with its 60 ps setup margin, listed 363 ends below it on the
  grade and changed no cell; the reason was not examined.
- The grade's settings file repeats the release's, because the copy's
  flow reads one settings file; the grade's nearest-site search for the
  spare cells repeats about 12 lines of the release 1.4 spare stage,
  whose released script was left as it is.
- The faults of the flag logic name the four range case files that the
  copy's generator writes, because sign-off's copy of a build over 3 GB
  leaves out built files over 1 MB; without them four of the six were not
  seen to fail (so-grade-2).
- The SRAM has no layout in the kit: it is an empty cell in the GDS and a
  black box in DRC and LVS, and paths through it, power and IR drop are
  estimates. DRC runs on the windows that the sign-off command draws.
- The open items of releases 1.2 to 1.5 stand (mutant 12's last step
  argued, the output arc of release 1.2, the three-pass D pin class, the
  test enable check's coverage of gates, the two repair cells of release
  1.4 with no better tap searched, the release 1.5 picture's straight
  lines).
