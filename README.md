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

The block is **not signed off**.

Closed: the specification and its review table, the bit-exact model, the
full RTL at three passes, the testbench with nine runs and the mutation
check, constraints for both modes, synthesis, and the layout through
detailed placement with scan chains stitched, which meets the placement
timing target and is proved equal to the RTL.

Open: the whole sign-off run (power, IR drop, crossings, gate-level
simulation and the rest), the hand-off views and RTL freeze. The flow now
reaches GDS (run route-1, 47,262 cells after routing): timing, electrical
rules, placement, routing, DRC and LVS pass at sign-off in the groups run
so far. Open items stand in
`signoff/pending`. The figures below come from commits 64ded4d to 84e0907;
the test command gave the same placement figures at 49e7ef0.

Targets against measured results (SS corner, 941 ps). Each figure names the
run in `runs/` that made it and its commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, quads per cycle with input held valid | at least 99.9% | 100% | place-2 (bench workload), 64ded4d |
| Latency margin, (PASSES + 2) x 976 + 64 minus latency | at least 0 beats | 41 beats (latency 4,903) | place-2 (bench workload), 64ded4d |
| Bench runs on the RTL | all pass | 9 of 9 runs pass | place-2 (front), 64ded4d |
| Mutants caught | 26 of 30, 14 of 20 control | pass; 2 survivors, both changing only idle SRAM accesses | mutants-3, 84e0907 |
| Synthesized cells (PASSES = 3) | about 50,000 placed | 39,587 synthesized, 42,126 placed (without taps) | place-2, 64ded4d |
| Placed setup WNS with scan, OCV 5%, 30 ps uncertainty | no worse than -47 ps | +47.6 ps worst slack (WNS 0) | place-2, 64ded4d |
| Utilization at the floorplan | 55% | 55.5% | place-2, 64ded4d |
| Outline | 1.5:1 | 225.99 x 150.66 um, 1.500:1 | place-2, 64ded4d |
| SLVT share | at most 32% | 7.5% (synthesis) | place-2, 64ded4d |
| Register fanout after placement | at most 32 loads | 31 loads at most | place-2, 64ded4d |
| Placed netlist equal to the RTL | proved | proved | place-2, 64ded4d |
| Early sign-off of constraints and taps | PARTIAL, no failure | PARTIAL, 4 checks pass | place-2, 64ded4d |
| No control output unknown after reset (four-state) | none | 0 of 3,220 cycles | four-state check, 6405f2f |
| Scan shift through every chain of the placed netlist | every bit | 2,053 of 2,053 bits over 8 chains | scan shift simulation, d108877 |
| Setup at SS and hold at FF after routing, sign-off's extraction, both modes | no negative slack | +72.1 ps setup, +5.4 ps hold; slack and electrical pass | route-1, ea68230 |
| Router DRC, DRC deck, LVS | clean | 0 router violations; drc and lvs pass (SRAM a black box, 74 of 368 windows judged) | route-1, ea68230 |
| Power, IR drop, whole sign-off run | sign-off | running at the time of writing | open |
| Every arithmetic stage uses 60% of the period | at least 60% at SS | 82.4% to 89.2% on the placed design | stage-share check on the database of 49e7ef0, 6d0115e |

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
`make signoff` (the whole sign-off run; not yet passing).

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
