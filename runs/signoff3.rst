Sign-off 7: the whole run with the outline goal and an empty pending list
=========================================================================

1. Run
------

Run signoff-7 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of commit f9dc173 with sign-off version 1.6d, both modes at SS, TT and FF.
The target rebuilt synthesis, the layout to GDS, the views and the final
netlist's equivalence proof, ran the whole sign-off, and then the own
checks, 16 steps in 694 s (11 min 34 s) on 15 cores. The sign-off step took
523 s. ``signoff/pending`` was empty, and the locked limits held the
frozen outline as a goal (die area at most 34,048 um2).

The layout equals route 3's: the clock arrivals that the tree stage reads
now come from the layout tool's own timer, and the rebuilt final DEF has
the same checksum as route 3's. The 14 figures written to
``runs/signoff.csv`` equal those of signoff-5, so the file did not change.

2. Verdict
----------

The verdict line and selected items of the report follow.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  frozen       6 of 6 items passed, 196 s
   PASS  drc          3 of 3 items passed, 454 s
   PASS  ir           2 of 2 items passed, 472 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 10 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS meltwater: 30 passed; not applicable: lock, antenna, levels, record

The goals item reads ``die_area_um2: 34048 (at most 34048)``, from a
measured die of 34,047.65 um2. The lock check was not applicable in the
clone, which lies where the locked files cannot be reached, and it passes
in the working copy, where it compares both locked files. The antenna and levels
checks have nothing to judge (the kit has no antenna rules, and the block
holds no hardened block).

3. Figures
----------

The main figures are listed below, with those of signoff-5 for comparison.

=============================  ==============  ==============
Figure                         signoff-5       signoff-7
=============================  ==============  ==============
Setup slack, SS                +48.4 ps        +48.4 ps
Hold slack, FF                 +8.6 ps         +8.6 ps
Power                          63.4 mW         63.4 mW
Static IR drop, VDD and VSS    1.43%, 1.25%    1.43%, 1.25%
Placed and routed cells        47,829          47,829
Utilization                    57.0%           57.0%
ECO                            13 added        13 added, 0 moved, 26 nets
=============================  ==============  ==============

The own checks that followed all passed. Among them the stage share on the
final layout read 81.0 to 89.0% (runs/stage_share.rst), the clock figures
gave a mean insertion delay of 184.7 ps at SS and 107.5 ps at FF, and the
class report of runs/paths_by_class.rst gave the same tables as run
classes-1.

4. Not run
----------

The mutation check still lists mutants 95 and 102 as survivors, in
``g_pass[2].u_pass_store.word_complete`` and ``u_control.column``. The
project's SRAM order check catches 102 (runs/mutants.rst). DRC ran on 74 of
the die's 368 windows, as the command draws them, and the SRAM stayed a
black box in DRC and LVS.

5. Test command
---------------

Run ci-6 was ``.ci/run`` on a fresh clone of commit 4876b41 with an empty
home folder, as CI runs it. All 21 steps of the test command passed in
406 s (6 min 46 s), among them the new stage-share check of the final
layout and the clock figures, and the final DEF had route 3's checksum.

6. Release candidate 8bdc74d
----------------------------

Commit 8bdc74d was checked as a release candidate on fresh clones. Run
signoff-8, ``make signoff SIGNOFF_FLAGS=--record`` in a clone beside the
project, where the lock can be compared, gave SIGNOFF PASS with 31 checks
passing (lock included) and antenna, levels and record not applicable, and
all 16 steps passed in 846 s. Run rel-0, ``signoff run
signoff/meltwater.toml --release`` on that build, gave SIGNOFF PASS with
32 checks passing and antenna and levels not applicable, in 546 s. Run
ci-7, the test command on another fresh clone with an empty home folder,
passed its 21 steps in 564 s. Every figure equalled signoff-7's, and the
final DEF had route 3's checksum. The proof of mutant 95 (Mutants 6 of the
mutation record) followed this candidate, so the release was checked
again on the commit that carries it.
