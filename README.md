# Meltwater-IBP

Meltwater-IBP is the 2x luma upscaler of a 4K-to-8K broadcast format
converter, built as a flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps).
It accepts one 10-bit pixel a clock on a 16-bit AXI4-Stream and returns one
2x2 output quad a clock on a 64-bit stream. Each stripe row of 976 columns
is interpolated by programmable 4-tap half-phase filters and then corrected
by iterative back-projection passes, whose gain follows a per-pixel noise
estimate. Rows are kept in 256 x 128 single-port SRAMs.

Five configurations are released, with the same ports and beats: the
three-pass block, its spare-cell revision, the range flag revision made
in metal only on the spare revision, the 1.2 GHz speed grade of the range
flag revision, and the two-pass derivative. Each release is named by its
commit. The tags `v1.0` to `v1.6` point at these commits as a convenience
only, because a fresh clone holds no tags.

| Configuration | Passes | SRAMs | Outline | Release, commit | Sign-off |
|---|---|---|---|---|---|
| Three-pass block | 3 | 8 | 225.99 x 150.66 um | 1.2 (output range, an ECO on 1.1) at c864b1a, after 1.1 at 3498300 and 1.0 at df435a6 | `signoff/meltwater_eco1.toml` (1.1: `signoff/meltwater.toml`) |
| Two-pass derivative | 2 | 5 | 178.20 x 118.80 um | 1.3 at c927ccd | `signoff/meltwater_two_pass.toml` |
| Three-pass block with spare cells | 3 | 8 | 225.99 x 150.66 um | 1.4 (765 spare cells on 1.2) at e26cfd8 | `signoff/meltwater_spares.toml` |
| Three-pass block with the range flag | 3 | 8 | 225.99 x 150.66 um | 1.5 (flag 6 in metal only on 1.4) at 241e8fb | `signoff/meltwater_eco2.toml` |
| Three-pass block at 1.2 GHz | 3 | 8 | 225.99 x 150.66 um | 1.6 (the function of 1.5 laid out anew at 833 ps) at 5960571 | `signoff/meltwater_1200mhz.toml` |

<img src="doc/images/routed_1_2.png" alt="Routed three-pass block" width="400">

The picture shows the routed three-pass block of release 1.2: the SRAM row
along the north edge, split around the keep-out of the process and voltage
monitor, and the logic band below it. The derivative's layout is drawn in
`doc/images/routed_two_pass.png`, and the spare groups of release 1.4 on
the three-pass layout in `doc/images/spares_1_4.png`, the spare cells
that release 1.5 wires in `doc/images/flag_1_5.png`, and the 1.2 GHz
grade's layout with its spare groups in `doc/images/grade_1_6.png`.

## Targets and results

Each figure names its run in `runs/`, and the commit of each run is listed
in `runs/runs.rst`. The three-pass figures are those of release 1.2 (run
signoff-15 on c864b1a, the ECO layout), and the derivative's those of run
tp-5 on c145cb1, both reproduced by run signoff-18 on 79f3932 (Status). Figures
through an SRAM are estimates, because the SRAM model is typical only.

| Target | Limit | Three passes (1.2) | Two passes (1.3) | Runs |
|---|---|---|---|---|
| Throughput, quads per cycle with input held valid | at least 99.9% | 100% | 100% | signoff-15, tp-5 |
| Latency margin, (PASSES + 2) x 976 + 64 minus latency | at least 0 beats | 41 (latency 4,903) | 46 (latency 3,922) | signoff-15, tp-5 |
| Latency equal to (PASSES + 2) x 976 + 5 x PASSES + 8 | exactly | 4,903 beats | 3,922 beats | latency check |
| Bench runs on the RTL | all pass, at most 12 | 12 of 12 | 12 of 12 | signoff-15, tp-5 |
| Coverage of lines and branches | at least 90% | 100%, 100% | 100%, 100% | signoff-15, tp-5 |
| Mutants caught, all and control | 85%, 70% | 90%, 90% | 90%, 95% | signoff-15, tp-5 |
| Gate-level bench, synthesized and routed netlists | all pass | 24 of 24 items | 24 of 24 items | signoff-15, tp-5 |
| Cells | about 50,000 (three passes); at most 100,000 and 86,000 | 28,361 synthesized, 33,218 final | 21,055 synthesized, 24,266 final | signoff-15, tp-5 |
| Die area, frozen at RTL freeze | at most 34,048 and 21,171 um2 | 34,047.7 um2 | 21,170.2 um2 | signoff-15, tp-5 |
| Utilization | 55% planned at the floorplan | 53.5% routed | 56.6% routed | floorplan check |
| Standard-cell area | at most 6,480 um2 (three passes) | 6,052.0 um2 | 4,191.8 um2 | signoff-15, tp-5 |
| Hold cells in the final layout | at most 2,000 and 1,304 (section 9.2, scaled in 13.10) | 1,646 | 884 | classes, classes-2 |
| Setup slack at SS, both modes, extracted | at least +40 ps | +48.7 ps | +51.1 ps | signoff-15, tp-5 |
| Hold slack at FF, both modes, extracted | at least 0 | +10.5 ps | +10.9 ps | signoff-15, tp-5 |
| Logic power in the workload (all less SRAMs) | at most 22.5 mW | 18.5 mW (55.37 mW in all) | 13.4 mW (36.54 mW in all) | signoff-15, tp-5 |
| Static IR drop per rail, each SRAM at 1.5 mW | at most 3% | 0.82% | 0.68% | signoff-15, tp-5 |
| Every arithmetic stage uses 60% of the period at SS | at least 60% | 83.8% to 87.9% | 80.7% to 87.2% | stage share check |
| SRAM clock pins against the register mean, SS and FF | window of specification 9.1 | -112.3 to -101.3, -57.9 to -46.6 ps | -102.0 to -91.9, -53.5 to -42.8 ps | clock figures |
| SLVT share; register fanout | at most 32%; 32 loads | 8.7%; 23 | 9.2%; 26 | cell check |
| Keep-out: no cells, no signal routing below M5 | none | 0, 0 | 0, 0 | floorplan check |
| Equivalence of the final netlist with its RTL | proved | proved | proved | equivalence |
| DRC beyond a stock block, LVS | none, clean | 0, pass | 0, pass | signoff-15, tp-5 |
| Committed views equal to a rebuild | equal | 6 of 6 | 6 of 6 | signoff-15, tp-5 |
| No control output unknown after reset | none | 0 of 3,220 cycles | 0 of 3,220 cycles | four-state check |
| Clock gates opened by `scan_en` | every readable word | 110 of 110 | 78 of 78 | test enable check |
| SRAM access order in every bench run | no miss | 12 runs, 8 SRAMs | 12 runs, 5 SRAMs | SRAM order check |
| Scan shift through every chain of the final netlist | every bit | 2,226 bits, 8 chains | 2,054 bits, 8 chains | scan shift simulation |
| Own checks catch their planted faults | every fault | 5 of 5 | 3 of 3 | signoff-15, tp-5 |
| ECO: cells of 1.1 moved; cells added | 0; at most 800 | 0; 435 | not an ECO | signoff-15 |

The spare revision (release 1.4) keeps the RTL, the bench figures and the
footprint of release 1.2. Its figures that differ from those of release
1.2, and its own targets, are listed below. They come from runs spare-1
(the spare layout and its own checks), spare-2 (whole sign-off) and
spare-3 (frozen check and goals), all at commit cbd3677, and signoff-19
(the release build at eea8e8e) gave each of them again. The four-state,
test enable, SRAM order and latency checks run on the RTL and the bench,
so the runs of release 1.2 stand for the revision.

| Target | Limit | Three passes (1.2) | Spare revision (1.4) | Runs |
|---|---|---|---|---|
| Cells after routing | at most 100,000 | 33,218 | 33,985 (765 spares, 2 repair cells) | spare-2 |
| Cells of 1.2 moved, resized, removed | 0 | not a revision of 1.2 | 0, 0, 0 | spare-2, spare-3 |
| Spare cells, share of the cells of 1.2 | 1% to 2.5% | none | 765 in 45 groups, 2.30% | spare-1 |
| Repair cells | at most 100 | none | 2 | spare-1 |
| Distance from a logic cell to a spare group | at most 22 um | none | 20.6 um | spare-1 |
| Spare flip-flops inside the register spread at SS and FF | all | none | 90 of 90 | spare-1 (tap figures) |
| Utilization | 55% planned at the floorplan | 53.5% routed | 53.8% routed | spare-2 |
| Standard-cell area | at most 6,480 um2 | 6,052.0 um2 | 6,152.5 um2 | spare-2 |
| Hold slack at FF, both modes, extracted | at least 0 | +10.5 ps | +9.8 ps | spare-2 |
| Logic power in the workload (all less SRAMs) | at most 22.5 mW | 18.5 mW (55.37 mW in all) | 18.6 mW (55.50 mW in all) | spare-2 |
| SRAM clock pins against the register mean, SS and FF | window of specification 9.1 | -112.3 to -101.3, -57.9 to -46.6 ps | -113.0 to -102.0, -58.3 to -47.0 ps | spare-1 (clock figures) |
| SLVT share; register fanout | at most 32%; 32 loads | 8.7%; 23 | 8.5%; 23 | spare-1 (cell check) |
| Own checks catch their planted faults | every fault | 5 of 5 | 4 of 4 (floorplan 3, unconstrained ends 1) | spare-1 |

Setup slack (+48.7 ps), IR drop (0.82%), stage share, DRC and LVS, the
equivalence of the final netlist with the RTL of release 1.2, the
committed views (6 of 6 equal) and the scan shift (2,226 bits) equal
those of release 1.2.

Release 1.5 adds flag 6 (`range_clamped`) to the spare revision by wiring
its spare cells: only metal and via layers change. Its figures that
differ from those of release 1.4, and its own targets, are listed below.
They come from runs flag-1 (the change and its own checks), checks-1,
eq-3 and so-eco2-2 (whole sign-off) on the commits named in
`runs/runs.rst`, and signoff-20 (the release build) gave each of them
again.

| Target | Limit | Spare revision (1.4) | Range flag (1.5) | Runs |
|---|---|---|---|---|
| Cells of 1.4 added, removed, moved, resized | 0 | not a change of 1.4 | 0, 0, 0, 0 | so-eco2-2 |
| Spare cells used; existing pins moved; nets routed again | recorded | none | 55 of 675 in 12 groups; 9; 116 | flag-1 |
| Bench runs on the RTL, flag cases in the range runs | all pass, at most 12 | 12 of 12 | 12 of 12 | so-eco2-2 |
| Mutants caught, all and control | 85%, 70% | 90%, 90% | 90%, 90% | so-eco2-2 |
| Coverage of lines and branches | at least 90% | 100%, 100% | 100% (595 lines), 100% | so-eco2-2 |
| Setup slack at SS, both modes, extracted | at least +40 ps | +48.7 ps | +48.7 ps | so-eco2-2 |
| Hold slack at FF, both modes, extracted | at least 0 | +9.8 ps | +9.8 ps | so-eco2-2 |
| New ends: setup at SS, hold at FF (finish stage) | +40 ps, 0 | none | +66.7 ps, +17.2 ps at the least | flag-1 (figures) |
| Quad paths into the output word, setup at SS, by lane | not shortened | +92.3, +196.0, +243.8, +155.4 ps | +92.3, +196.0, +241.7, +156.2 ps | flag-1 (figures) |
| Used spare flip-flops on a chain | all | none | 5 of 5 | checks-1 (floorplan check) |
| Scan shift through every chain of the final netlist | every bit | 2,226 bits | 2,237 bits | checks-1 |
| Equivalence of the final netlist with its RTL | proved | proved (1.2 RTL) | proved (patched RTL) | eq-3, so-eco2-2 |
| Logic power in the workload (all less SRAMs) | at most 22.5 mW | 18.6 mW (55.50 mW in all) | 18.6 mW (55.52 mW in all) | so-eco2-2 |
| Static IR drop per rail | at most 3% | 0.82% | 0.82%, 0.67% | so-eco2-2 |
| Committed views equal to a rebuild | equal | 6 of 6 | 6 of 6 | so-eco2-2 |

Release 1.6 is the three-pass block with the function of release 1.5,
laid out anew and signed off at 833 ps (1.2 GHz) for the chip's faster
bin, with the write-data selects copied per SRAM and the spare groups
placed before global placement. Its targets (specification, section
16.10) are listed below beside release 1.5's. The grade's figures come
from runs g16-write (layout and own checks), so-grade-2 (whole sign-off,
`--record`) and faults-1 on the commits named in `runs/runs.rst`, and
signoff-21 (the release build) gave each of them again.

| Target | Limit at 833 ps | Range flag (1.5) at 941 ps | 1.2 GHz grade (1.6) | Runs |
|---|---|---|---|---|
| Setup slack at SS, both modes, extracted | at least 0 | +48.7 ps | +24.5 ps | so-grade-2 |
| Hold slack at FF, both modes, extracted | at least 0 | +9.8 ps | +10.3 ps | so-grade-2 |
| SLVT share of the cells | at most 32% (plan about 28%) | 8.5% | 10.5% | g16-write |
| Hold cells in the final layout | at most 2,000 | 1,646 | 1,226 | g16-write (classes) |
| Standard-cell area, spares included | at most 6,800 um2 | 6,152.5 um2 | 6,134.0 um2 | so-grade-2 |
| Logic power in the workload (all less SRAMs) | at most 25.4 mW | 18.6 mW (55.52 mW in all) | 21.0 mW (61.05 mW in all) | so-grade-2 |
| Static IR drop per rail | at most 3% | 0.82% | 0.61% | so-grade-2 |
| Register fanout after placement | at most 32 | 23 (release 1.4's placement) | 26 | g16-write |
| Every arithmetic stage uses 60% of the period at SS | at least 60% | passes | 84.2% and more (701.8 ps) | g16-write |
| Write class, register to SRAM input, setup at SS | figure of its own | +105.8 ps | +74.4 ps (write data +117.7 ps) | g16-write (SRAM inputs) |
| SRAM clock pins against the register mean, SS and FF | window of specification 9.1 | -113.2 to -102.2, -58.4 to -47.1 ps | -109.0 to -97.3, -56.9 to -44.8 ps | clk-15, g16-write (clock figures) |
| Latency; throughput | 4,903 beats exactly; at least 99.9% | 4,903; 100% | 4,903; 100% | so-grade-2 |
| LEF, pin order, latency views | byte-equal to release 1.5's | | byte-equal (6 of 6 rebuilt) | so-grade-2 |
| Spare cells; distance to a complete group | 1% to 2.5%; at most 22 um | 765 (1.4); 20.6 um | 765 in 45 groups, 2.29%; 20.5 um | g16-write (floorplan check) |
| Equivalence of the final netlist with its RTL | proved | proved | proved; the grade's RTL also equal to the 1.5 netlist | so-grade-2, eq-rtl-1 |
| Faults of the flag logic, caught by the bench | every fault | planted by hand only | 6 of 6 | faults-1 |
| Bench, gate-level bench, coverage, mutants | as release 1.5 | 12 runs; 24 of 24; 100%, 100%; 90%, 90% | 12 runs; 24 of 24; 100%, 100%; 90%, 90% | so-grade-2 |

## Status

Closed for the released configurations: the specification and its review, the
bit-exact model and cases, the RTL with its coverage and mutation checks,
the layout from the floorplan to GDS, the equivalence of each final
netlist with its RTL, the hand-off views with the integration notes, the
closure record by class, and `make signoff` from a clean checkout.
`signoff lock` passes and `signoff/pending` is empty.

Release 1.3 was built and checked on fresh clones of commit 79f3932:
`make signoff SIGNOFF_FLAGS=--record` passed all 59 steps with **SIGNOFF
PASS** for `meltwater`, `meltwater_eco1` and `meltwater_two_pass`, rebuilt
the final DEFs of releases 1.1 and 1.2 byte for byte and the derivative's
as before (run signoff-18, 48 min 46 s), left the record unchanged, and
`signoff run signoff/meltwater_two_pass.toml --release` on that build gave
**SIGNOFF PASS** with nothing open (run rel-5). The test command passed
its 39 steps in 15 min 12 s (run ci-21). Release 1.3 is commit c927ccd,
which records these runs and changes documents only after 79f3932. The
record is `runs/release_1_3.rst`. Releases 1.0 (df435a6), 1.1 (3498300)
and 1.2 (c864b1a) stay buildable from their commits.

Release 1.4, the spare-cell revision, was built and checked on fresh
clones of commit eea8e8e: `make signoff SIGNOFF_FLAGS=--record` passed
all 73 steps with **SIGNOFF PASS** for `meltwater`, `meltwater_eco1`,
`meltwater_spares` and `meltwater_two_pass`, rebuilt the final DEFs of
releases 1.1, 1.2 and 1.3 byte for byte, gave the spare revision's DEF
the sum of its first runs and left the record unchanged (run signoff-19,
73 min 29 s); `signoff run signoff/meltwater_spares.toml --release` gave
**SIGNOFF PASS** with nothing open (run rel-6); `make` alone built every
view with each committed one byte-equal (run make-1, 10 min 33 s); the
test command passed its 45 steps on 4947c20, whose code is that of
eea8e8e (run ci-24, 21 min 52 s beside a sign-off build). Release 1.4 is
commit e26cfd8, which records these runs and changes documents only after
eea8e8e; the test command passed its 45 steps on it in 22 min 11 s (run
ci-25). The record is `runs/release_1_4.rst`, and the revision's own
record `runs/spares_1_4.rst`.

Release 1.5, the range flag in metal only, was built and checked on
fresh clones of commit f4d6918: `make signoff SIGNOFF_FLAGS=--record`
passed all 91 steps with **SIGNOFF PASS** for `meltwater`,
`meltwater_eco1`, `meltwater_spares`, `meltwater_eco2` and
`meltwater_two_pass`, rebuilt the final DEFs of releases 1.1 to 1.4 byte
for byte, gave release 1.5's DEF the sum of its first runs (100af367) and
left the record unchanged (run signoff-20, 84 min 12 s);
`signoff run signoff/meltwater_eco2.toml --release` gave **SIGNOFF PASS**
with nothing open (run rel-7); `make` alone built every view with each committed one byte-equal
(run make-2, 11 min 20 s); the test command passed its 49 steps (run
ci-26, 24 min 40 s beside the sign-off build). Release 1.5 is commit
241e8fb, which records these runs and changes documents and records only
after f4d6918; the test command passed its 49 steps on it in 21 min 42 s
alone (run ci-27). The record is `runs/release_1_5.rst`, and the change's own
record `runs/flag_1_5.rst`.

Release 1.6, the 1.2 GHz grade, was built and checked on fresh clones
of commit 9acfeb3: `make signoff SIGNOFF_FLAGS=--record` passed all 112
steps with **SIGNOFF PASS** for `meltwater`, `meltwater_eco1`,
`meltwater_spares`, `meltwater_eco2`, `meltwater_two_pass` and
`meltwater_1200mhz`, rebuilt the final DEFs of releases 1.1 to 1.5 byte
for byte, gave the grade's DEF the sum of its first runs (cae417e0) and
left the record unchanged (run signoff-21, 83 min 24 s);
`signoff run signoff/meltwater_1200mhz.toml --release` gave **SIGNOFF
PASS** with nothing open (run rel-8); `make` alone built every view with
each committed one byte-equal (run make-3, 7 min 52 s); the test command
passed its 53 steps in 16 min 33 s alone (run ci-31). Release 1.6 is
commit 5960571, which records these runs and changes documents and
records only after 9acfeb3; the test command passed its 53 steps on it in
13 min 32 s alone (run ci-32). The record is `runs/release_1_6.rst`, and the
grade's own record `runs/grade_1_6.rst`.

Open:

- The platform has no layout for the SRAM, so it is an empty cell in the
  GDS and a black box in DRC and LVS, and every figure that rests on its
  typical-only model (paths through an SRAM, power, IR drop) is an
  estimate. DRC runs on the windows the sign-off command draws (74 of 368
  for the three-pass block, 44 of 216 for the derivative).
- The noise shift's reset value survives mutation in both
  configurations. It is proved equal on the registers that the index path
  reads, with a cone check that the index path reaches nothing else; the
  last step from these to the ports is argued, not proved
  (`runs/mutants.rst`, Mutants 10 to 12). The derivative's SRAM 1 write
  bit 109, when drawn, is settled by an argument on the netlist, not by
  equivalence.
- Three-pass block: the D pin class holds 1,119 hold cells, 119 over its
  line in the budget; the output arc grew by 22.9 ps in release 1.2; the
  test enable check reads back the words of 111 of the 322 clock gates,
  the others being covered by the scan shift of the routed netlist only.
- Spare revision: the clock taps of spare groups c00r0 and c01r0 delayed
  the capture clock of two input paths, whose hold two repair cells mend.
  A better tap was not searched after routing.
- Range flag revision: no mutant of the sign-off draw lies in the flag
  logic. Six faults of it are planted by the grade's sign-off
  configuration (faults-1), whose bench runs the flag cases; the release
  1.5 configuration plants none.
- 1.2 GHz grade: the spare groups were placed before the logic, on every
  grid cell with free rows, so some stand where little logic landed (the
  south-west and south-east corners of the picture). The floorplan check
  reads the grade's final DEF only, because the spare flip-flops stand as
  plain twins until global routing. Useful skew was not derived again for
  833 ps, since setup holds without it. The ECO stage, run with the
  release's 60 ps setup margin, listed 363 ends below it and changed no
  cell; why the repair found nothing was not examined. The faults of the
  flag logic name the four range case files, because sign-off's copy of a
  build over 3 GB leaves out built files over 1 MB. The grade's settings
  file repeats the release's, whose values it keeps, so that the copy's
  flow reads one settings file as for the derivative.

## Using the repository

The project needs the installed `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout and
Python 3, with the ASAP7 platform under `$FLOW_HOME`. Make `build/` a link
to a folder with room.

- `make` builds the hand-off views of the six configurations.
- `make test` is the test command; CI runs it through `.ci/run` (16 min
  33 s alone, run ci-31).
- `make signoff` rebuilds and signs off every configuration, about 85
  minutes on 15 cores (83 min 24 s, run signoff-21).

The steps of the test command and every other target are listed in
`doc/building.rst`.

## Documents

- `doc/specification.rst`: the specification, with the derivative in
  section 13, the spare cells in section 14, the range flag in section 15
  and the 1.2 GHz grade in section 16.
- `doc/interface.rst`: ports, beats, commands and registers.
- `doc/integration.rst`: integration notes for every configuration.
- `doc/design_review.rst`: the review of the plan and its changes.
- `doc/building.rst`: build, test and sign-off targets.
- `views/README.rst`: the hand-off views, their conditions and checks.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which one runs each
  step.
