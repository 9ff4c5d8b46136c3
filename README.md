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
flag revision, and the two-pass derivative. Release 1.7 laid every one of
them out again with the reset of `m_axis_tvalid` mended and the SRAM's
checks derated. Each release is named by its commit. The tags `v1.0` to
`v1.6` point at earlier release commits as a convenience only, because a
fresh clone holds no tags.

| Configuration | Passes | SRAMs | Outline | Release, commit | Sign-off |
|---|---|---|---|---|---|
| Three-pass block | 3 | 8 | 225.99 x 150.66 um | 1.2 (output range, an ECO on 1.1), laid out again in 1.7 (code of 3047878); first at c864b1a, after 1.1 at 3498300 and 1.0 at df435a6 | `signoff/meltwater_eco1.toml` (1.1: `signoff/meltwater.toml`) |
| Two-pass derivative | 2 | 5 | 178.20 x 118.80 um | 1.3, laid out again in 1.7; first at c927ccd | `signoff/meltwater_two_pass.toml` |
| Three-pass block with spare cells | 3 | 8 | 225.99 x 150.66 um | 1.4 (765 spare cells on 1.2), laid out again in 1.7; first at e26cfd8 | `signoff/meltwater_spares.toml` |
| Three-pass block with the range flag | 3 | 8 | 225.99 x 150.66 um | 1.5 (flag 6 in metal only on 1.4), laid out again in 1.7; first at 241e8fb | `signoff/meltwater_eco2.toml` |
| Three-pass block at 1.2 GHz | 3 | 8 | 225.99 x 150.66 um | 1.6 (the function of 1.5 laid out anew at 833 ps), laid out again in 1.7; first at 5960571 | `signoff/meltwater_1200mhz.toml` |

<img src="doc/images/routed_1_2.png" alt="Routed three-pass block" width="400">

The picture shows the routed three-pass block of release 1.2 as laid out
in release 1.7 (run lay-4): the SRAM row
along the north edge, split around the keep-out of the process and voltage
monitor, and the logic band below it. The derivative's layout is drawn in
`doc/images/routed_two_pass.png`, and the spare groups of release 1.4 on
the three-pass layout in `doc/images/spares_1_4.png`, the spare cells
that release 1.5 wires in `doc/images/flag_1_5.png`, and the 1.2 GHz
grade's layout with its spare groups in `doc/images/grade_1_6.png`.

## Targets and results

Each figure names its run in `runs/`, and the commit of each run is listed
in `runs/runs.rst`. Every figure below is that of release 1.7, which laid
each configuration out again: sign-off figures come from run signoff-22
(`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of 3047878), and
the figures of the project's own checks from the steps of that run, whose
final DEFs equal those of run lay-4 byte for byte. The figures of earlier
releases are in their records (`runs/release_1_2.rst` to
`runs/release_1_6.rst`). Figures through an SRAM are estimates, because
the SRAM model is typical only.

| Target | Limit | Three passes (1.2) | Two passes (1.3) | Runs |
|---|---|---|---|---|
| Throughput, quads per cycle with input held valid | at least 99.9% | 100% | 100% | signoff-22 |
| Latency margin, (PASSES + 2) x 976 + 64 minus latency | at least 0 beats | 41 (latency 4,903) | 46 (latency 3,922) | signoff-22 |
| Latency equal to (PASSES + 2) x 976 + 5 x PASSES + 8 | exactly | 4,903 beats | 3,922 beats | latency check |
| Bench runs on the RTL | all pass, at most 12 | 12 of 12 | 12 of 12 | signoff-22 |
| Coverage of lines and branches | at least 90% | 100%, 100% | 100%, 100% | signoff-22 |
| Mutants caught, all and control | 85%, 70% | 90%, 90% | 90%, 95% | signoff-22 |
| Gate-level bench, synthesized and routed netlists | all pass | 24 of 24 items | 24 of 24 items | signoff-22 |
| Cells | about 50,000 (three passes); at most 100,000 and 86,000 | 28,333 synthesized, 33,060 final | 21,067 synthesized, 23,977 final | signoff-22 |
| Die area, frozen at RTL freeze | at most 34,048 and 21,171 um2 | 34,047.7 um2 | 21,170.2 um2 | signoff-22 |
| Utilization | 55% planned at the floorplan | 53.4% routed | 56.5% routed | floorplan check |
| Standard-cell area | at most 6,480 um2 (three passes) | 6,024.2 um2 | 4,177.5 um2 | signoff-22 |
| Hold cells in the final layout, of them at SRAM inputs | at most 2,000 and 1,304; SRAM inputs 300 and 196 (section 9.2, scaled in 13.10) | 1,816, 153 | 957, 225 (over its line) | classes |
| Setup slack at SS, both modes, extracted | at least +40 ps | +57.6 ps | +63.4 ps | signoff-22 |
| Hold slack at FF, both modes, extracted | at least 0 | +9.6 ps | +11.1 ps | signoff-22 |
| Logic power in the workload (all less SRAMs) | at most 22.5 mW | 18.3 mW (55.16 mW in all) | 13.4 mW (36.51 mW in all) | signoff-22 |
| Static IR drop per rail, each SRAM at 1.5 mW | at most 3% | 0.65%, 0.64% | 0.68%, 0.68% | signoff-22 |
| Every arithmetic stage uses 60% of the period at SS | at least 60% | 80.2% to 87.9% | 79.3% to 88.5% | stage share check |
| SRAM clock pins against the register mean, SS and FF | window of specification 9.1 | -113.2 to -102.4, -57.8 to -46.4 ps | -108.8 to -100.3, -54.5 to -45.2 ps | clock figures |
| SLVT share; register fanout | at most 32%; 32 loads | 10.7%; 26 | 10.7%; 26 | cell check |
| Keep-out: no cells, no signal routing below M5 | none | 0, 0 | 0, 0 | floorplan check |
| Equivalence of the final netlist with its RTL | proved | proved | proved | equivalence |
| DRC beyond a stock block, LVS | none, clean | 0, pass | 0, pass | signoff-22 |
| Committed views equal to a rebuild | equal | 6 of 6 | 6 of 6 | signoff-22 |
| No control output unknown after reset | none | 0 of 3,220 cycles | 0 of 3,220 cycles | four-state check |
| `m_axis_tvalid` low from edge a until new beats, nine resets | every cycle | 9 of 9 trials | 9 of 9 trials | reset output check |
| Clock gates opened by `scan_en` | every readable word | 110 of 110 | 78 of 78 | test enable check |
| SRAM access order in every bench run | no miss | 12 runs, 8 SRAMs | 12 runs, 5 SRAMs | SRAM order check |
| Scan shift through every chain of the final netlist | every bit | 2,226 bits, 8 chains | 2,054 bits, 8 chains | scan shift simulation |
| Own checks catch their planted faults | every fault | 5 of 5 | 3 of 3 | signoff-22 |
| ECO: cells of 1.1 moved; cells added | 0; at most 800 | 0; 394 | not an ECO | signoff-22 |

Release 1.1, which the ECO of release 1.2 starts from, signs off on its
own with setup +71.6 ps, hold +10.7 ps, 55.08 mW, 5,964.4 um2 and 27,958
synthesized cells (signoff-22).

The spare revision (release 1.4) keeps the RTL, the bench figures and the
footprint of release 1.2. Its figures that differ from those of release
1.2, and its own targets, are listed below. The four-state, reset output,
test enable, SRAM order and latency checks run on the RTL and the bench,
so the runs of release 1.2 stand for the revision.

| Target | Limit | Three passes (1.2) | Spare revision (1.4) | Runs |
|---|---|---|---|---|
| Cells after routing | at most 100,000 | 33,060 | 33,827 (765 spares, 2 repair cells) | signoff-22 |
| Cells of 1.2 moved, resized, removed | 0 | not a revision of 1.2 | 0, 0, 0 | signoff-22 |
| Spare cells, share of the cells of 1.2 | 1% to 2.5% | none | 765 in 45 groups, 2.31% | spare floorplan check |
| Repair cells | at most 100 | none | 2 | signoff-22 (cells added) |
| Distance from a logic cell to a spare group | at most 22 um | none | 20.5 um | spare floorplan check |
| Spare flip-flops inside the register spread at SS and FF | all | none | 90 of 90 | tap figures |
| Utilization | 55% planned at the floorplan | 53.4% routed | 53.7% routed | signoff-22 |
| Standard-cell area | at most 6,480 um2 | 6,024.2 um2 | 6,125.3 um2 | signoff-22 |
| Setup slack at SS; hold slack at FF | at least +40 ps; at least 0 | +57.6 ps; +9.6 ps | +58.2 ps; +10.0 ps | signoff-22 |
| Logic power in the workload (all less SRAMs) | at most 22.5 mW | 18.3 mW (55.16 mW in all) | 18.4 mW (55.29 mW in all) | signoff-22 |
| SRAM clock pins against the register mean, SS and FF | window of specification 9.1 | -113.2 to -102.4, -57.8 to -46.4 ps | -114.9 to -104.0, -58.6 to -47.3 ps | clock figures |
| SLVT share; register fanout | at most 32%; 32 loads | 10.7%; 26 | 10.5%; 26 | cell check |
| Own checks catch their planted faults | every fault | 5 of 5 | 4 of 4 (floorplan 3, unconstrained ends 1) | signoff-22 |

Release 1.5 adds flag 6 (`range_clamped`) to the spare revision by wiring
its spare cells: only metal and via layers change. Its figures that
differ from those of release 1.4, and its own targets, are listed below.

| Target | Limit | Spare revision (1.4) | Range flag (1.5) | Runs |
|---|---|---|---|---|
| Cells of 1.4 added, removed, moved, resized | 0 | not a change of 1.4 | 0, 0, 0, 0 | signoff-22 |
| Spare cells used; existing pins moved; nets routed again | recorded | none | 55 of 675 (42 and 13 delay cells); 9; 109 | lay-4 |
| Bench runs on the RTL, flag cases in the range runs | all pass, at most 12 | 12 of 12 | 12 of 12 | signoff-22 |
| Mutants caught, all and control | 85%, 70% | 90%, 90% | 90%, 90% | signoff-22 |
| Coverage of lines and branches | at least 90% | 100%, 100% | 100% (595 lines), 100% | signoff-22 |
| Setup slack at SS, both modes, extracted | at least +40 ps | +58.2 ps | +50.0 ps | signoff-22 |
| Hold slack at FF, both modes, extracted | at least 0 | +10.0 ps | +10.1 ps | signoff-22 |
| New ends: setup at SS, hold at FF (finish stage) | +40 ps, 0 | none | +7.6 ps (missed; +31.6 ps on sign-off's parasitics, e2-probe), +24.0 ps at the least | lay-4 (figures) |
| Quad paths into the output word, setup at SS, by lane | not shortened | +107.1, +162.7, +176.8, +152.5 ps | +85.7, +126.5, +157.7, +128.0 ps (missed) | lay-4 (figures) |
| Used spare flip-flops on a chain | all | none | 5 of 5 | floorplan check |
| Scan shift through every chain of the final netlist | every bit | 2,226 bits | 2,237 bits | scan shift simulation |
| Equivalence of the final netlist with its RTL | proved | proved (1.2 RTL) | proved (patched RTL) | signoff-22 |
| Logic power in the workload (all less SRAMs) | at most 22.5 mW | 18.4 mW (55.29 mW in all) | 18.4 mW (55.31 mW in all) | signoff-22 |
| Static IR drop per rail | at most 3% | 0.65%, 0.64% | 0.65%, 0.64% | signoff-22 |
| Committed views equal to a rebuild | equal | 6 of 6 | 6 of 6 | signoff-22 |

Release 1.6 is the three-pass block with the function of release 1.5,
laid out anew and signed off at 833 ps (1.2 GHz) for the chip's faster
bin, with the write-data selects copied per SRAM and the spare groups
placed before global placement. Its targets (specification, section
16.10) are listed below beside release 1.5's.

| Target | Limit at 833 ps | Range flag (1.5) at 941 ps | 1.2 GHz grade (1.6) | Runs |
|---|---|---|---|---|
| Setup slack at SS, both modes, extracted | at least 0 | +50.0 ps | +25.4 ps | signoff-22 |
| Hold slack at FF, both modes, extracted | at least 0 | +10.1 ps | +10.0 ps | signoff-22 |
| SLVT share of the cells | at most 32% (plan about 28%) | 10.5% | 11.0% (9.4% placed) | cell check |
| Hold cells in the final layout, of them at SRAM inputs | at most 2,000; 300 | 1,816, 153 (release 1.2's) | 1,431, 104 | classes |
| Standard-cell area, spares included | at most 6,800 um2 | 6,124.7 um2 | 6,146.1 um2 | signoff-22 |
| Logic power in the workload (all less SRAMs) | at most 25.4 mW | 18.4 mW (55.31 mW in all) | 21.2 mW (61.17 mW in all) | signoff-22 |
| Static IR drop per rail | at most 3% | 0.65%, 0.64% | 0.93%, 0.62% | signoff-22 |
| Register fanout after placement | at most 32 | 26 (release 1.2's placement) | 22 | cell check |
| Every arithmetic stage uses 60% of the period at SS | at least 60% | passes | 83.0% and more (691.7 ps) | stage share check |
| Write class, register to SRAM input, setup at SS | figure of its own | not measured in 1.7 | +79.3 ps (write data +94.4 ps) | SRAM inputs |
| SRAM clock pins against the register mean, SS and FF | window of specification 9.1 | -115.0 to -104.1, -58.7 to -47.3 ps | -128.2 to -117.0, -67.4 to -55.9 ps | clock figures |
| Latency; throughput | 4,903 beats exactly; at least 99.9% | 4,903; 100% | 4,903; 100% | signoff-22 |
| LEF, pin order, latency views | byte-equal to release 1.5's | | byte-equal (6 of 6 rebuilt) | signoff-22 |
| Spare cells; distance to a complete group | 1% to 2.5%; at most 22 um | 765 (1.4); 20.5 um | 765 in 45 groups; 20.4 um | floorplan check |
| Equivalence of the final netlist with its RTL | proved | proved (patched RTL) | proved | signoff-22 |
| Faults of the flag logic, caught by the bench | every fault | planted by hand only | 6 of 6 | signoff-22 |
| Bench, gate-level bench, coverage, mutants | as release 1.5 | 12 runs; 24 of 24; 100%, 100%; 90%, 90% | 12 runs; 24 of 24; 100%, 100%; 90%, 90% | signoff-22 |

## Status

Closed for the released configurations: the specification and its review, the
bit-exact model and cases, the RTL with its coverage and mutation checks,
the layout from the floorplan to GDS, the equivalence of each final
netlist with its RTL, the hand-off views with the integration notes, the
closure record by class, and `make signoff` from a clean checkout.
`signoff lock` passes and `signoff/pending` is empty.

Release 1.7 mends three faults in every configuration and lays each one
out again (specification, section 17): `m_axis_tvalid` is now low from
the edge that first samples `rst_n` low to the second edge after the one
that samples it high, and no beat due at a reset leaves after it; every
SDC derates the SRAM's setup and hold checks to 55 ps; and the flow's ECO
stage writes its database ahead of extraction and leaves the router's
report of its last detailed route, which the finish stage counts. With
the new layouts, setup is repaired at placement and after the tree to
each configuration's target, and the register tree hangs behind a third
buffer, which keeps the SRAM clock pins inside their window (trials in
`runs/release_1_7.rst`). On fresh clones of 3047878, `make signoff
SIGNOFF_FLAGS=--record` passed all 117 steps with **SIGNOFF PASS**
for `meltwater`, `meltwater_eco1`, `meltwater_spares`, `meltwater_eco2`,
`meltwater_two_pass` and `meltwater_1200mhz` (run signoff-22,
191 min 57 s), and renewed `runs/signoff.csv`, whose figures moved with
the new layouts. The test command passed its 57 steps on 3047878 (run
ci-34, 39 min 39 s beside the sign-off build) and on 30eb0d3 (run
ci-35, 40 min 23 s beside the sign-off build), and on f712f45, whose
code is that of the release, alone (run ci-36, 57 of 57 in 30 min 31 s). The commits after 3047878 share the rule of
three RTL simulation checks (1c7c8fd), redraw the pictures and change
documents and records; no input of a layout stage changed. The record is `runs/release_1_7.rst`.

Earlier releases stay buildable from their commits: 1.0 (df435a6), 1.1
(3498300), 1.2 (c864b1a), 1.3 (c927ccd), 1.4 (e26cfd8), 1.5 (241e8fb) and
1.6 (5960571); their records are `runs/release_1_0.rst` to
`runs/release_1_6.rst`.

Open:

- Range flag revision in release 1.7: the metal-only change on the new
  spare layout misses two of its targets as the finish stage measures
  them. Its new ends keep +7.6 ps of setup at SS at the least (pending
  bit 0; target +40 ps), because the range compare of the release 1.2 ECO
  arrives late on the new layout (its select of lane 0 is an `INVx1` with
  11 loads) and a metal-only change may not resize a cell; and the quad
  paths into the output word lose 19.1 to 36.2 ps to the new loads on the
  compare nets (target: not shortened). Sign-off, whose slack binds,
  passes with +50.0 ps at SS over the whole layout; the layout's timer
  reads the same end at +31.6 ps on sign-off's parasitics (e2-probe). The
  difference between the two timers on this end was not examined.
- Two-pass derivative: its SRAM inputs take 225 hold cells, over the
  class's line of 196 in the budget (the total, 957, is inside 1,304). The
  three-pass block's D pin class holds 1,160 to 1,161 hold cells, 160 over
  its line, as before release 1.7 (1,119).
- The SRAM clock window of specification 9.1 was derived from layouts
  timed against the underated 50 ps checks and was not derived again for
  55 ps; every pin of every final layout lies inside it.
- The final setup slack of the flow moves by tens of ps with small input
  changes (+42.9 to +5.6 ps for release 1.1 in the trials of release
  1.7). The setup repair target and the third root buffer were judged on
  the layouts of release 1.7 only.
- The output arc from `clk` to `m_axis_tvalid` grew against the views
  first released, most in the derivative (+95.3 ps at SS) and the grade
  (+36.3 ps) (views datasheet, section 10); the chip takes the new views.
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
- Three-pass block: the test enable check reads back the words of 111 of
  the 322 clock gates, the others being covered by the scan shift of the
  routed netlist only.
- Spare revision: two repair cells mend the hold of the spare wiring, as
  in release 1.4; a better clock tap was not searched after routing.
- Range flag revision: no mutant of the sign-off draw lies in the flag
  logic. Six faults of it are planted by the grade's sign-off
  configuration, whose bench runs the flag cases; the release 1.5
  configuration plants none.
- 1.2 GHz grade: the spare groups were placed before the logic, on every
  grid cell with free rows, so some stand where little logic landed. The
  floorplan check reads the grade's final DEF only, because the spare
  flip-flops stand as plain twins until global routing. Useful skew was
  not derived again for 833 ps, since setup holds without it. The ECO
  stage, with its 60 ps setup margin, lists 291 ends below it and changes
  no cell: its repair buffered them, which lowered the total negative
  slack but gained 1 ps on the worst path, and took the steps back as not
  worth their area (lay-4). The faults
  of the flag logic name the four range case files, because sign-off's
  copy of a build over 3 GB leaves out built files over 1 MB. The grade's
  settings file repeats the release's but for its setup repair target
  (0 ps), so that the copy's flow reads one settings file as for the
  derivative.

## Using the repository

The project needs the installed `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout and
Python 3, with the ASAP7 platform under `$FLOW_HOME`. Make `build/` a link
to a folder with room.

- `make` builds the hand-off views of the six configurations.
- `make test` is the test command; CI runs it through `.ci/run` (30 min 31 s
  alone, run ci-36).
- `make signoff` rebuilds and signs off every configuration, about 85
  minutes on 15 cores alone (191 min 57 s in run signoff-22, with other runs
  beside it).

The steps of the test command and every other target are listed in
`doc/building.rst`.

## Documents

- `doc/specification.rst`: the specification, with the derivative in
  section 13, the spare cells in section 14, the range flag in section 15,
  the 1.2 GHz grade in section 16 and release 1.7 in section 17.
- `doc/interface.rst`: ports, beats, commands and registers.
- `doc/integration.rst`: integration notes for every configuration.
- `doc/design_review.rst`: the review of the plan and its changes.
- `doc/building.rst`: build, test and sign-off targets.
- `views/README.rst`: the hand-off views, their conditions and checks.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which one runs each
  step.
