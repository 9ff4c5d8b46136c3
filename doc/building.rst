=========================================
Meltwater-IBP build, test and sign-off
=========================================

Every result of the project is built by make from committed files into
``build/``, which should be a link to a folder with room (the layout
databases of the configurations take a few gigabytes). The
configurations are release 1.1 (three passes, the committed sources),
release 1.2 (the output range, an ECO on release 1.1 built from
``eco/release_1_2.patch``), the two-pass derivative of release 1.3
(``two_pass/two_pass.patch`` on the release 1.2 copy) and the spare-cell
revision of release 1.4 (stages on the final database of release 1.2,
with the rules in ``spares/spares.mk``) and the metal-only change of
release 1.5 (``eco/release_1_5.patch`` on the release 1.2 copy, and stages
on the final database of release 1.4 with the rules in ``eco2/eco2.mk``)
and the 1.2 GHz speed grade of release 1.6 (``grade/release_1_6.patch`` on
a copy of the release 1.5 copy, laid out anew with its own settings,
constraints and layout hooks, with the rules in ``grade/grade.mk``).
The tools are
listed in the tools notes (``tools/README.rst``), with the step that each
one runs. The sign-off command ``signoff`` is installed on the machine.

1 Main targets
==============

The targets that build and judge the whole design are listed below.

===================  ==========================================================
Target               Result
===================  ==========================================================
``make``             the hand-off views of the six configurations, each with
                     its GDS, routed netlist and parasitics
``make test``        the test command (section 2), run by CI through
                     ``.ci/run``
``make signoff``     every configuration from synthesis to GDS and views, the
                     whole sign-off run of each and every own check (section 3)
===================  ==========================================================

2 Test command
==============

``make test`` prints one line a step as the step ends and closes with the
counts of passed and failed steps. The steps that call make run one after
another, because two makes in one tree race on the stamp files and the
copies. The sign-off command's runs in the test command build nothing, so
each starts in the background once make has built what it reads, and runs
beside the later steps with its own folder, log and line. Each of these
runs is given four cores.

The steps of each configuration are listed below. Release 1.1 comes
first, then the layout and proof of the release 1.2 ECO, the two-pass
derivative and the 1.2 GHz grade, and then the remaining steps of releases
1.2, 1.4 and 1.5. The grade's patched copy and its synthesis are built
before its first run starts.

====================  ====================================================  ==============================
Configuration         Steps in turn                                         Runs beside them
====================  ====================================================  ==============================
release 1.1           the model's examples and the committed cases          lock, design and bench
                      against the model; synthesis; the layout through      checks; mutation check;
                      detailed placement; equivalence of the placed         coverage; early sign-off of
                      netlist with the RTL; the SLVT and fanout check,      the placed design; the check
                      the floorplan check and the stage share check of      that the views equal the
                      the placed design; the layout to GDS with its ECO     committed ones
                      stage; the stage share check of the final layout;
                      the clock tree figures; the views; the floorplan,
                      SLVT and fanout checks of the final DEF; the
                      four-state simulation; the reset output check; the
                      test enable check; the SRAM order check of every
                      bench run; the scan shift simulation of the final
                      netlist through all eight chains; the latency
                      check; the proof of mutant 95
release 1.2           the model and cases of the patched copy; the ECO      lock, design and bench checks
                      stages to GDS; equivalence of the ECO netlist with
                      the patched RTL; the tap, floorplan, stage share
                      and scan shift checks of the ECO layout
release 1.4           the spare stages on the release 1.2 database to       none
                      GDS; the floorplan check of the spare layout; the
                      unconstrained-end check and its planted fault; the
                      tap figures
release 1.5           the model and cases of its patched copy; the tap      lock, design and bench
                      plan and the metal-only stage with its finish         checks; mutation check
                      stage; the floorplan check and the scan shift
                      simulation of the changed layout; the reset
                      output check of its copy
two-pass derivative   the model and cases of its copy; its layout through   lock, design and bench
                      detailed placement; equivalence of its placed         checks; mutation check; early
                      netlist with its RTL; the floorplan and scan check    sign-off of the placed design
                      of its placed design; the reset output check of
                      its copy
1.2 GHz grade         its layout through detailed placement; the reset      lock, design and bench
                      output check of its copy                              checks; early sign-off of the
                                                                            placed design
====================  ====================================================  ==============================

The mutation check of the release 1.2 copy and the planted faults of the
spare floorplan check run in ``make signoff`` only.

With every step in turn the command took 21 to 23 minutes alone in CI
(runs ci-27 to ci-29), and 13 min 24 s for its 49 steps just after
``make`` (in a clone, 2026-12-25, load 4). With the runs beside, its 54
steps took 9 min 32 s (in a clone, 2026-12-25, load 5), where the copies
were made again and synthesized because a copied file had changed. The
ECO proof (2 to 3 minutes, eight threads) is the longest step in turn
and runs before the copies' sign-off runs start.

3 Sign-off target
=================

``make signoff`` rebuilds each configuration and reports every step, even
after a failure. For release 1.1 it runs synthesis, the layout to GDS and
the views, the equivalence of the final netlist with the RTL, the whole
sign-off run (``signoff run signoff/meltwater.toml``, both modes at SS, TT
and FF), the clock figures with the SRAM clock window, the report of paths
and hold cells by class and the report of hold slack lost after the routed
repair. For release 1.2 it applies the ECO, proves the ECO netlist equal
to the patched RTL, runs ``signoff run signoff/meltwater_eco1.toml``, the
mutation check of its configuration and every own check on the ECO
layout. For release 1.4 it runs the spare
stages to GDS and views, proves the spare netlist equal to the release 1.2
RTL, runs ``signoff run signoff/meltwater_spares.toml`` and every own check
on the spare layout. For release 1.5 it runs the tap plan, the metal-only
stage and the finish stage to GDS and views, proves the final netlist
equal to the patched RTL, runs ``signoff run signoff/meltwater_eco2.toml``
and every own check on the changed layout and on the patched RTL. For the
derivative it builds the layout to GDS and
views, proves its netlist equal to its RTL, runs ``signoff run
signoff/meltwater_two_pass.toml``, every own check on its layout and the
proofs of its equal mutants. For release 1.6 it builds the grade's copy,
synthesizes it at 833 ps, lays it out to GDS and views, proves the final
netlist equal to the grade's RTL, runs ``signoff run
signoff/meltwater_1200mhz.toml`` with the faults of the flag logic, and
every own check on the grade's layout and RTL. It took about 50 minutes
on 15 cores before the spare steps were added (run signoff-18), and the
spare sign-off run alone takes about 9 minutes.

The release 1.4 steps of ``make signoff`` are listed below in order.

==========================  ===================================================================
Step                        Result
==========================  ===================================================================
spare-layout                the spare stages on the final database of release 1.2, fill and
                            the GDS
spare-views                 the views and their checks
spare-equivalence           the final spare netlist against the release 1.2 RTL
spare-sign-off              the whole sign-off run of ``meltwater_spares``
spare-floorplan             the floorplan check with the spare groups, their distance and
                            blockages, scan chains and enables by prefix
spare-floorplan-faults      the same check on three damaged copies, each of which must fail
spare-cells-placed,         the SLVT and fanout check of the placed and of the final layout
spare-cells-final
spare-stage-share,          the stage share check of the placed and of the final layout
spare-share-final
spare-clock-figures         the clock figures and the tap figures
spare-unconstrained         the unconstrained-end check, spares listed by prefix
spare-unconstrained-fault   the same check with a register's clock pin freed, which must fail
spare-scan-shift            the scan shift simulation of the spare netlist with the chain list
                            of release 1.2
==========================  ===================================================================

The revision changes no RTL, so the four-state, reset output, test
enable, SRAM order and latency checks of release 1.2 stand for it and are
not run again.

The release 1.5 steps of ``make signoff`` are listed below in order.

==========================  ===================================================================
Step                        Result
==========================  ===================================================================
eco2-synthesis              synthesis of the patched copy, the equivalence reference
eco2-layout                 the tap plan, the metal-only stage and the finish stage, and the
                            GDS
eco2-views                  the views and their checks
eco2-equivalence            the final netlist, with the used spare cells named after their
                            RTL registers, against the patched RTL
eco2-sign-off               the whole sign-off run of ``meltwater_eco2``
eco2-model                  the model's examples and the cases of the patched copy
eco2-floorplan              the floorplan check with the change's chain record and its used
                            spare cells taken as registers and gates
eco2-cells-final            the SLVT and fanout check of the final layout
eco2-share-final            the stage share check of the final layout
eco2-clock-figures          the clock figures of the final layout
eco2-figures                the slack of the change's ends and of the quad ends, before and
                            after the change
eco2-unconstrained          the unconstrained-end check, idle spares listed by prefix
eco2-four-state,            the four-state, reset output, test enable, SRAM order and latency
eco2-reset-output,          checks of the patched RTL
eco2-test-enable,
eco2-sram-order,
eco2-latency
eco2-scan-shift             the scan shift simulation of the final netlist with the change's
                            chain record
==========================  ===================================================================

The change places nothing, so no check of a placed layout is run for it.

The release 1.6 steps of ``make signoff`` are listed below in order.

==========================  ===================================================================
Step                        Result
==========================  ===================================================================
grade-synthesis             the grade's copy and its synthesis at 833 ps, the equivalence
                            reference
grade-layout                the layout to GDS with the grade's settings, constraints and hooks,
                            the spare groups placed before global placement
grade-views                 the views and their checks
grade-equivalence           the final netlist against the grade's RTL
grade-sign-off              the whole sign-off run of ``meltwater_1200mhz``, the six faults of
                            the flag logic included
grade-model                 the model's examples and the cases of the copy
grade-floorplan             the floorplan check with the spare groups, their distance and
                            blockages, scan chains and enables by prefix
grade-cells-placed,         the SLVT and fanout check of the placed and of the final layout
grade-cells-final
grade-stage-share,          the stage share check of the placed and of the final layout
grade-share-final
grade-clock-figures         the clock figures with the SRAM window
grade-classes               paths and hold cells by class
grade-unconstrained         the unconstrained-end check, spares listed by prefix
grade-four-state,           the four-state, reset output, test enable and SRAM order checks
grade-reset-output,         of the grade's RTL
grade-test-enable,
grade-sram-order
grade-scan-shift            the scan shift simulation of the final netlist with the grade's
                            chain record
grade-latency               the latency check of the grade's RTL
grade-rtl-equivalence       the grade's RTL against the synthesized release 1.5 netlist
grade-sram-inputs           the setup and hold slack of the SRAM inputs by pin kind
==========================  ===================================================================

The picture (``make grade-picture``) is a target of its own and not a
step of ``make signoff``.

``make signoff SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv`` after
a change that moves the main figures. ``signoff run NAME.toml --release``
applies the release bars to what is built.

4 Other targets
===============

The targets of release 1.1, which also serve the copies of the other two
configurations, are listed below.

==========================================  ====================================================
Target                                      Result
==========================================  ====================================================
``model``, ``cases``                        the model's check; ``tests/cases`` written again
``bench``                                   the testbench runs
``synth``                                   synthesis
``flow-place``, ``flow-final``              the layout to detailed placement, to GDS
``equivalence``                             the final netlist against the RTL
``early``                                   the early sign-off of the placed design
``views``, ``views-commit``                 the hand-off views; their copy into ``views/``
``picture``                                 the picture of the routed layout
``four-state``, ``reset-output``,           own checks of the RTL and the final netlist
``sram-order``, ``scan-shift``,
``test-enable``, ``check-latency``
``check-floorplan``, ``check-cells``,       own checks of the layout
``check-stage-share``,
``check-stage-share-final``,
``clock-figures``
``report-classes``, ``report-hold-loss``    paths and hold cells by class; hold slack lost
                                            after the routed repair
``pin-order``                               the pin places of release 1.0 written again from
                                            the pin view of its commit df435a6, which a
                                            fresh clone holds
``mutant-95``, ``mutant-95-proof``          the proof of mutant 95
``signoff-front``, ``signoff-mutants``,     parts of the sign-off run, each into a folder of
``signoff-coverage``, ``signoff-rebuilt``,  its own
``signoff-run``
==========================================  ====================================================

The ECO of release 1.2 has its own targets, listed below.

==========================================  ====================================================
Target                                      Result
==========================================  ====================================================
``eco-source``                              the patched copy in ``build/eco1/src``
``eco-synth``, ``eco-layout``,              synthesis of the patched copy, the ECO stages, the
``eco-final``, ``eco-views``                GDS and the views
``eco-equivalence``                         the ECO netlist against the patched RTL
``eco-picture``, ``eco-tap-figures``        the picture of the ECO cells; the tap check
``eco-check-floorplan``,                    own checks of the ECO layout
``eco-check-cells-placed``,
``eco-check-cells-final``,
``eco-stage-share``,
``eco-stage-share-final``,
``eco-clock-figures``, ``eco-classes``,
``eco-scan-shift``, ``eco-four-state``,
``eco-reset-output``,
``eco-test-enable``, ``eco-sram-order``,
``eco-latency``, ``eco-model``
``eco-signoff-front``,                      parts of its sign-off run and the whole run
``eco-signoff-mutants``,
``eco-signoff-run``
==========================================  ====================================================

The derivative's targets, in ``two_pass/two_pass.mk``, are listed below.

==========================================  ====================================================
Target                                      Result
==========================================  ====================================================
``two-pass-source``                         the patched copy in ``build/two_pass/src``
``two-pass-synth``, ``two-pass-place``,     synthesis, the layout to detailed placement and
``two-pass-final``, ``two-pass-views``      to GDS, the views
``two-pass-equivalence``,                   the final and the placed netlist against its RTL
``two-pass-equivalence-placed``
``two-pass-picture``                        the picture of its routed layout
``two-pass-check-floorplan``,               own checks of its layout
``two-pass-check-floorplan-placed``,
``two-pass-cells-placed``,
``two-pass-cells-final``,
``two-pass-stage-share``,
``two-pass-stage-share-final``,
``two-pass-clock-figures``,
``two-pass-classes``,
``two-pass-scan-shift``
``two-pass-classes-signoff``                paths and hold cells by class on the extraction
                                            of its last whole sign-off run
``two-pass-model``,                         own checks of its RTL and model
``two-pass-four-state``,
``two-pass-reset-output``,
``two-pass-test-enable``,
``two-pass-sram-order``,
``two-pass-latency``
``two-pass-mutant-12-proof``,               the proofs of its equal mutants
``two-pass-mutant-proofs``
``two-pass-signoff-front``,                 parts of its sign-off run, its early sign-off and
``two-pass-signoff-mutants``,               the whole run
``two-pass-signoff-coverage``,
``two-pass-early``,
``two-pass-signoff-run``
==========================================  ====================================================

The spare revision's targets, in ``spares/spares.mk``, are listed below.
They start from the final database of release 1.2 and build it first
when needed.

==========================================  ====================================================
Target                                      Result
==========================================  ====================================================
``spare-place``                             the spare groups placed, tied and clocked, and their
                                            wiring routed
``spare-layout``, ``spare-final``           the repair and finish stages, and the GDS
``spare-views``                             the views in ``build/spares/views``
``spare-equivalence``                       the final spare netlist against the release 1.2 RTL
``spare-picture``                           the picture of the spare groups on the layout
``spare-tap-figures``                       the slack of the existing ends of every tapped net
                                            and the spare flip-flops' clock arrival
``spare-check-floorplan``,                  own checks of the spare layout
``spare-check-cells-placed``,
``spare-check-cells-final``,
``spare-stage-share``,
``spare-stage-share-final``,
``spare-clock-figures``,
``spare-unconstrained``,
``spare-scan-shift``
``spare-floorplan-faults``,                 the planted faults of the floorplan check and of
``spare-unconstrained-fault``               the unconstrained-end check
``spare-signoff-run``                       the whole sign-off run of the revision
==========================================  ====================================================

The targets of release 1.5, in ``eco2/eco2.mk``, are listed below. They
start from the final database of release 1.4 and build it first when
needed.

==========================================  ====================================================
Target                                      Result
==========================================  ====================================================
``eco2-source``, ``eco2-synth``             the patched copy with its cases, and its synthesis
``eco2-plan``                               the tapped nets and the new cells
                                            (``build/eco2/flow/metal.plan``)
``eco2-change``, ``eco2-layout``,           the metal-only stage, the finish stage, and the GDS
``eco2-final``
``eco2-views``                              the views in ``build/eco2/views``
``eco2-equivalence``                        the final netlist against the patched RTL
``eco2-figures``                            the slack of the change's ends and the quad ends
``eco2-picture``                            the picture of the used spare cells and their nets
``eco2-check-floorplan``,                   own checks of the changed layout and the patched
``eco2-check-cells``,                       RTL
``eco2-stage-share-final``,
``eco2-clock-figures``,
``eco2-unconstrained``,
``eco2-scan-shift``, ``eco2-model``,
``eco2-four-state``,
``eco2-reset-output``,
``eco2-test-enable``,
``eco2-sram-order``, ``eco2-latency``
``eco2-signoff-front``,                     parts of its sign-off run and the whole run
``eco2-signoff-mutants``,
``eco2-signoff-coverage``,
``eco2-signoff-run``
==========================================  ====================================================

5 Copies
========

The release 1.2, release 1.5, two-pass and grade configurations build
from copies of the sources in the build folder. Every copy is written into
a fresh folder named after its stamp, ``src-`` followed by the first 16
hex digits of the stamp's checksum, and put in place by moving the link
``src`` to it. A check that reads the copy while another make writes a new
one therefore sees the old copy or the new one whole. The previous copy
stays for a check that may still read it, and older ones are removed.

A stamp holds only what goes into its copy, so a copy is made again only
when that changes. The stamp of the release 1.2 copy is the checksum of
the tar of ``Makefile``, ``constraints``, ``design.json``, ``eco``,
``flow``, ``model``, ``rtl``, ``scripts``, ``tb``, ``tests`` and
``tools``. The release 1.2 patch is applied to that copy between
``eco/reset_valid_out.patch``, which takes the output stream's
``reset_valid`` connection out of the port list that the patch rewrites,
and ``eco/reset_valid_in.patch``, which puts it back. The sign-off configurations are not copied. The stamps of the
release 1.5, two-pass and grade copies hold the stamp of the copy they
start from, their patch and the files they put in place, and such a copy
is also made again when the cases that its generator wrote are missing or
differ in size. Each stamp is written under a temporary name of the
writing process and moved into place only when it differs. The final
DEFs of every configuration rebuild byte-equal from these copies to the
sums in the run record of release 1.7.
