Sign-off 3 to 6: the whole run with the ECO, views, frozen and fault checks
===========================================================================

1. Runs
-------

Four whole sign-off runs were made with sign-off version 1.6d, each in
both modes at SS, TT and FF. They are listed below.

=========  =========================  ==================  ===========================================
Run        Layout                     Configuration       Verdict
=========  =========================  ==================  ===========================================
signoff-3  route 1 (ea68230)          a2819b9             PASS, 29 passed; 5 not applicable
signoff-4  route 2 (ac84533)          8a35d1e             PASS, 29 passed; 5 not applicable
signoff-5  route 3 (a47e2d9)          0352c05             PASS, 30 passed; 4 not applicable
signoff-6  route 3 (a47e2d9)          0b94f26             PASS, 32 passed; 2 not applicable
=========  =========================  ==================  ===========================================

Signoff-3 repeated signoff-2 on the same layout with the newer sign-off
version, and its figures and record were unchanged. Signoff-4 and
signoff-5 ran through ``make signoff`` with ``SIGNOFF_FLAGS=--record``,
which rebuilds synthesis, the layout, the views and the final netlist's
equivalence proof before the whole run, and runs the own checks after it.
Signoff-5 wrote ``runs/signoff.csv``. It took 17 minutes, and the whole
target 19 minutes on 15 cores.

Signoff-4 is kept for its whole-run figures only. While it ran, the fanout
bar was committed to the layout loaders, so the own checks that followed
it rebuilt the layout (route 3) and checked that, not route 2.

2. Signoff-5
------------

The verdict line and the main items of the report follow.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS meltwater: 30 passed; not applicable: antenna, levels, faults, record

The figures of signoff-5 are compared below with those of signoff-2, the
last whole run on route 1.

=====================================  ================  ================
Figure                                 Signoff-2         Signoff-5
=====================================  ================  ================
Setup slack, SS (ps)                   +72.1             +48.4
Hold slack, FF (ps)                    +5.4              +8.6
Power at TT, workload (mW)             62.8              63.4
Static IR drop, VDD                    1.02%             1.43%
Placed cells                           47,262            47,829
Utilization                            56.9%             57.0%
Wire length (um)                       336,958           340,352
Coverage, lines and branches           100%, 100%        100%, 100%
Mutants, all and control               30/30, 18/20      30/30, 18/20
DRC beyond the stock markers           0                 0
=====================================  ================  ================

The worst hold end at FF, in both modes, is ``scan_in[6]`` into the scan
input of ``g_pass[2].u_correction_pass.gains[18][5]``. The ECO had brought
every end to at least 10.2 ps on the flow's extraction, and sign-off's own
extraction reads 8.6 ps, which still holds the 4 to 6 ps that a flat top
can take. The frozen check compared the final layout with the routed
database before the ECO: 13 cells added, none removed, resized or moved,
and 26 nets routed again. The rebuilt check found the committed LEF,
Liberty at SS and FF, SDC and pin order equal to those just built.

The mutation check reports one mutant of all and one of control as proved
equivalent by the command, and the same two control survivors as before
(95 in ``mw_pass_store``, 102 in ``mw_control``), which were worked through
by hand as changing only idle SRAM accesses and are not proved.

3. Own checks of signoff-5
--------------------------

Every own check of ``make signoff`` passed on route 3, as listed below.

====================  ==============================================================
Check                 Result
====================  ==============================================================
Equivalence           final netlist proved equal to the RTL, ``scan_en`` held at 0
Floorplan and scan    12 targets pass on the final DEF (utilization 57.0%)
Cells, placed         SLVT 2,311 of 41,850 (5.5%); worst register fanout 26
Cells, routed         SLVT 2,184 of 47,829 (4.6%); worst register fanout 27
Stage share           21 arithmetic stages use 78.7 to 88.5% of the period at SS
Four-state reset      no control output unknown after reset
Scan shift            2,053 bits over the eight chains of the final netlist, 0 wrong
Latency               4,903 beats measured, 4,903 expected
====================  ==============================================================

4. Test command from a clean clone
----------------------------------

The test command ran on a fresh clone of commit 0352c05 with an empty home
folder, as CI runs it (run ci-3), and passed its 18 steps in 13 min 22 s of
wall time (32 min of CPU). It built the same final DEF as route 3. The
longest steps were the mutation check (197 s), the early sign-off of the
placed design (175 s), the layout from placement to GDS (73 s) and the
floorplan check of the final DEF (73 s). Coverage took 30 s and the views
with their rebuilt check 31 s.

After the SRAM order check joined it, the test command ran again on a
fresh clone of commit 057a094 (run ci-4) and passed its 19 steps in
13 min 15 s, with the same final DEF. The SRAM order check took 5 s.
After the extraction and the checks' result lines were shared (commit
3a55c0c), the final DEF and every committed view rebuilt byte-identical,
and the test command passed its 19 steps on a fresh clone in 10 min 44 s
(run ci-5), again with the same final DEF.

5. Signoff-6: the fault and record checks
-----------------------------------------

After the SRAM order check and its three planted faults were added (commit
0b94f26), ``make signoff`` ran again on the same layout and took 16 min
26 s. The whole run gave the figures of signoff-5, now compared with
``runs/signoff.csv``, and its 13 steps passed, the SRAM order check among
them.

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS meltwater: 32 passed; not applicable: antenna, levels

6. Not judged
-------------

The SRAM is a black box in drc and lvs, because the platform ships no
layout for it, and its Liberty is typical only, so every figure that rests
on it is an estimate. Antenna rules are not in the kit.
