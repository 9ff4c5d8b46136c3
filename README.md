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

The picture shows the routed block of run route-1 (commit ea68230): the
SRAM row along the north edge in stream order, split around the 16 x 16 um
keep-out of the process and voltage monitor, and the logic band below it.

## Status

The whole sign-off run gives **SIGNOFF PASS** on the layout of commit
ea68230 (run signoff-2, configuration at commit 379029d): 28 checks pass
and five have nothing to judge. The project's own checks pass as well
(four-state reset, scan shift through every chain, stage share, floorplan
and scan targets on the placed and on the routed layout). The block is
not released yet: the hand-off views (LEF, Liberty at SS and FF, SPEF,
SDC, pin order) are not built, `make signoff` does not yet rebuild the
layout from a clean checkout before it runs the command, coverage does
not run in CI, and the RTL and the outline are not frozen. Every figure
that rests on the SRAM's typical-only model is an estimate.

Closed: the specification and its review table, the bit-exact model, the
full RTL at three passes, the testbench with nine runs and the mutation
check, constraints for both modes, synthesis, and the layout from the
floorplan to GDS with scan chains stitched.

Open: the hand-off views, `make signoff` from a clean checkout, coverage
in CI and RTL freeze. `signoff/pending` holds the one open item, a locked
limit that misstates the specification's cell estimate.

Targets against measured results (SS corner, 941 ps). Each figure names the
run in `runs/` that made it and its commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, quads per cycle with input held valid | at least 99.9% | 100% | signoff-2, 379029d |
| Latency margin, (PASSES + 2) x 976 + 64 minus latency | at least 0 beats | 41 beats (latency 4,903) | signoff-2, 379029d |
| Bench runs on the RTL | all pass | 9 of 9 runs pass | signoff-2, 379029d |
| Coverage of lines and branches | 90% | 100%, 100% | signoff-1, ea68230 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | signoff-1, ea68230 |
| Gate-level bench on the synthesized and routed netlists | all pass | 18 of 18 items | signoff-2, 379029d |
| Cells (PASSES = 3) | about 50,000 placed | 39,587 synthesized, 47,262 after routing | signoff-2, 379029d |
| Setup slack at SS, both modes, extracted | at least 0 | +72.1 ps | signoff-2, 379029d |
| Hold slack at FF, both modes, extracted | at least 0 | +5.4 ps | signoff-2, 379029d |
| Placed setup WNS with scan, OCV 5%, 30 ps uncertainty | no worse than -47 ps | +47.6 ps worst slack (WNS 0) | place-2, 64ded4d |
| Static IR drop per rail, SRAM at 1.5 mW | at most 3% | 1.02% (7.1 mV) at 62.8 mW | signoff-2, 379029d |
| DRC beyond a stock block, LVS | none, clean | 0, pass (SRAM a black box) | signoff-2, 379029d |
| Utilization | 55% at the floorplan | 55.5% placed, 56.9% routed | place-2, 64ded4d; route-1, ea68230 |
| Outline | 1.5:1 | 225.99 x 150.66 um, 1.500:1 | signoff-2, 379029d |
| Keep-out: no cells, no signal routing below M5 | none | 0 cells, 0 wire shapes | route-1, ea68230 (floorplan check) |
| Signal routing layers | M1 to M7 | M2 to M7 signal, M4 to M7 clock | signoff-2, 379029d |
| SLVT share | at most 32% | 7.5% synthesized, 6.4% routed | place-2, 64ded4d; route-1, ea68230 |
| Register fanout after placement | at most 32 loads | 31 loads at most | place-2, 64ded4d |
| Every arithmetic stage uses 60% of the period | at least 60% at SS | 82.4% to 89.2% on the placed design | stage-share check, 6d0115e |
| No control output unknown after reset (four-state) | none | 0 of 3,220 cycles | four-state check, 6405f2f |
| Scan shift through every chain of the placed netlist | every bit | 2,053 of 2,053 bits over 8 chains | scan shift simulation, d108877 |

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator and Python 3, with the ASAP7 platform under `$FLOW_HOME`.

The test command is `make test`. It runs the model's examples and checks
the committed test cases against the model, the sign-off command's lock,
design and bench checks, the mutation check, synthesis, the layout through
detailed placement, the equivalence check of the placed netlist against
the RTL, the early sign-off of the placed design, the floorplan check, a
four-state simulation in which no control output may be unknown after a
reset of the minimum length, the check that every arithmetic stage
uses at least 60% of the period, and a scan shift simulation of the placed
netlist that pushes a random pattern through all eight chains.
It prints one line a step and closes with the counts of passed and failed
steps. CI runs it through `.ci/run`.

Other targets: `make model`, `make cases` (writes `tests/cases/` again from
the model), `make bench` (the testbench runs in Verilator), `make synth`,
`make flow-place`, `make equivalence`, `make early`, `make four-state`, `make check-floorplan`,
`make flow-final` (the layout to GDS), `make signoff` (the whole sign-off
run on the built layout).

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
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which one runs each
  step.
