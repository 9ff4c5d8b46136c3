# Meltwater-IBP

Meltwater-IBP is the 2x luma upscaler of a 4K-to-8K broadcast format
converter, built as a flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps).
It accepts one 10-bit pixel a clock on a 16-bit AXI4-Stream and returns one
2x2 output quad a clock on a 64-bit stream. Each stripe row of 976 columns
is interpolated by programmable 4-tap half-phase filters and then corrected
by three back-projection passes, whose gain follows a per-pixel noise
estimate (the lower median of the 3x3 absolute differences, sorted by an
odd-even merge network). Rows are kept in eight 256 x 128 single-port SRAMs.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

The picture shows the routed block of release 1.0, the layout of route 3
(made by `make picture`): the SRAM row along the north edge in stream
order, split around the 16 x 16 um keep-out of the process and voltage
monitor, and the logic band below it.

## Status

Release 1.0 is commit df435a6, tagged `v1.0`. On fresh clones of that
commit `make signoff SIGNOFF_FLAGS=--record` rebuilt the block from
synthesis to GDS and views and gave **SIGNOFF PASS** with all 17 steps
passing (run signoff-9, 13 min 9 s), `signoff run signoff/meltwater.toml
--release` on that build gave **SIGNOFF PASS** with nothing open (run
rel-1: 32 checks pass, antenna and levels have nothing to judge), and the
test command passed its 22 steps in 7 min 52 s (run ci-8). The release
record is runs/release_1_0.rst. `signoff/pending` is empty, and the frozen
outline is a goal of the locked limits. The figures below come from
signoff-9 and equal those of route 3 (commit a47e2d9), whose final DEF
each of these builds reproduced. The RTL is frozen at commit d6d4c18 with
the outline (die 225.99 x 150.66 um, core 221.67 x 146.34 um).

Closed: the specification and its review table, the bit-exact model, the
full RTL at three passes, the testbench with nine runs, coverage and the
mutation check, constraints for both modes, synthesis, the layout from the
floorplan to GDS with scan chains stitched and a scripted ECO stage on the
routed database, the hand-off views (GDS, LEF, Liberty at SS and FF,
routed netlist, SPEF, SDC, pin order, latency) with their datasheet
(`views/README.rst`), the integration notes with the clock, keep-out,
supply and IR figures of the final layout, the worst paths and hold cells
by class (runs/paths_by_class.rst), and `make signoff` from a clean
checkout.

Open: the platform has no layout for the SRAM, so it is an empty cell in
the GDS and a black box in DRC and LVS, and every figure that rests on its
typical-only model (paths through an SRAM, power, IR drop) is an estimate.
The sign-off mutation check lists two control mutants as survivors (95
and 102), which change nothing at the ports. The project's SRAM order check
catches 102. Mutant 95 is proved equal to the RTL by k-induction on the pass 3
store and its macro pins (`make mutant-95-proof`), with an idle macro's
address and write data held at zero in both copies; the equivalence
tool's own sequential check gave no answer (runs/mutants.rst). The setup slack fell from +72.1 ps (route
1) to +48.4 ps in the tree stage's setup repair, and no single change of
the flow accounts for all of it (runs/paths_by_class.rst, section 5).

Targets against measured results (SS corner, 941 ps). Each figure names
the run in `runs/` that made it and its commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, quads per cycle with input held valid | at least 99.9% | 100% | signoff-9, df435a6 |
| Latency margin, (PASSES + 2) x 976 + 64 minus latency | at least 0 beats | 41 beats (latency 4,903) | signoff-9, df435a6 |
| Latency equal to L = 5 x 976 + 23 | exactly | 4,903 beats | latency check, signoff-9, df435a6 |
| Bench runs on the RTL | all pass | 9 of 9 runs pass | signoff-9, df435a6 |
| Coverage of lines and branches | at least 90% | 100%, 100% | signoff-9, df435a6 |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 18 of 20 | signoff-9, df435a6 |
| Gate-level bench on the synthesized and routed netlists | all pass | 18 of 18 items | signoff-9, df435a6 |
| Cells (PASSES = 3) | about 50,000 placed | 39,587 synthesized, 47,829 after routing | signoff-9, df435a6 |
| Setup slack at SS, both modes, extracted | at least 0 | +48.4 ps | signoff-9, df435a6 |
| Hold slack at FF, both modes, extracted | at least 0 | +8.6 ps | signoff-9, df435a6 |
| Clock insertion delay, SS and FF | for the chip's tree | mean 184.7 and 107.5 ps, spread 24.9 and 22.0 ps | clock figures, signoff-9, df435a6 |
| ECO on the routed database | placed cells kept | 13 cells added, 0 moved, 26 nets routed again | signoff-9 (frozen), df435a6 |
| Static IR drop per rail, SRAM at 1.5 mW | at most 3% | 1.43% (10.0 mV) at 63.4 mW, estimate | signoff-9, df435a6 |
| DRC beyond a stock block, LVS | none, clean | 0, pass (SRAM a black box) | signoff-9, df435a6 |
| Committed views equal to a rebuild | equal | 6 of 6 | signoff-9, df435a6 |
| Die area, frozen outline | at most 34,048 um2 | 34,047.7 um2 (225.99 x 150.66 um, 1.500:1) | signoff-9 (goals), df435a6 |
| Utilization | 55% at the floorplan | 55.1% estimated, 57.0% routed | signoff-9, df435a6 |
| Keep-out: no cells, no signal routing below M5 | none | 0 cells, 0 wire shapes | floorplan check, signoff-9, df435a6 |
| Signal routing layers | M1 to M7 | M2 to M7 signal, M4 to M7 clock | floorplan check, signoff-9, df435a6 |
| SLVT share | at most 32% | 5.5% placed, 4.6% routed | cell check, signoff-9, df435a6 |
| Register fanout | at most 32 loads | 26 placed, 27 routed | cell check, signoff-9, df435a6 |
| Every arithmetic stage uses 60% of the period | at least 60% at SS | 81.0% to 89.0% on the final layout (78.7% to 88.5% placed) | stage-share check, signoff-9, df435a6 |
| No control output unknown after reset (four-state) | none | 0 of 3,220 cycles | four-state check, signoff-9, df435a6 |
| SRAM access order of section 3.2 in every bench run | no miss | 9 of 9 runs, 8 SRAMs each | SRAM order check, signoff-9, df435a6 |
| Own checks catch their planted faults | every fault | 3 of 3 | sign-off faults check, signoff-9, df435a6 |
| Scan shift through every chain of the final netlist | every bit | 2,053 of 2,053 bits over 8 chains | scan shift simulation, signoff-9, df435a6 |

The block is one flat level, so no flat timing across a hierarchy arises.

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout and Python 3, with the ASAP7 platform under
`$FLOW_HOME`.

The test command is `make test`. It runs the model's examples and checks
the committed test cases against the model, the sign-off command's lock,
design and bench checks, the mutation check and coverage, synthesis, the
layout through detailed placement, the equivalence check of the placed
netlist against the RTL, the early sign-off of the placed design, the
SLVT and fanout check and the stage-share check of the placed design, the
layout to GDS with its ECO stage, the stage-share check of the final
layout with its extraction, the clock tree figures, the views and the
sign-off command's
check that they equal the committed ones, the floorplan, SLVT and fanout
checks of the final DEF, a four-state simulation in which no control
output may be unknown after a reset of the minimum length, the SRAM
access order check of every bench run, a scan shift
simulation of the final netlist through all eight chains, and the latency
check of the workload run, and the proof of mutant 95. It prints one line a step and closes with the
counts of passed and failed steps. CI runs it through `.ci/run`.

`make signoff` is the sign-off target. It rebuilds synthesis, the layout
to GDS and the views, proves the final netlist equal to the RTL, runs the
whole sign-off command (`signoff run signoff/meltwater.toml`, both modes
at SS, TT and FF) and then the project's own checks, the clock tree
figures and the report of paths and hold cells by class, and reports every
step even after a failure. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the main figures. It takes
about 12 minutes on 15 cores. `signoff run signoff/meltwater.toml --release`
applies the release bars to what is built.

Other targets: `make model`, `make cases` (writes `tests/cases/` again from
the model), `make bench` (the testbench runs in Verilator), `make synth`,
`make flow-place`, `make flow-final` (the layout to GDS),
`make equivalence`, `make early`, `make views`, `make views-commit` (copies
the committed views after a layout change), `make picture`,
`make four-state`, `make sram-order`, `make scan-shift`, `make check-floorplan`,
`make check-cells`, `make check-stage-share`, `make check-stage-share-final`,
`make clock-figures`, `make report-classes`, `make check-latency`,
`make mutant-95` and `make mutant-95-proof`.

Make `build/` a link to a folder with room (the layout databases take
about a gigabyte); results are rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification of the block, with its data
  flow, memory map, arithmetic, configuration, clocking, floorplan and
  verification plan.
- `doc/interface.rst`: ports, configuration commands, registers, status
  beats and what happens where requests meet.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review of the plan and the cover of each
  finding.
- `views/README.rst`: the hand-off views, their conditions and checks.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which one runs each
  step.
