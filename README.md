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

The picture shows the routed block of release 1.1, the layout of flow-11
(made by `make picture`): the SRAM row along the north edge in stream
order, split around the 16 x 16 um keep-out of the process and voltage
monitor, and the logic band below it, which is smaller than in release 1.0
because the clock gates took the enable gates and most hold cells out.

## Status

Release 1.1 is commit 3498300, tagged `v1.1`. It clocks every register
group through its own clock gate (318 gates) in place of the per-register
enable gates, clocks the SRAMs ahead of the registers from a branch of
their own, renews the scan order after the clock tree and repairs hold
once on global-route parasitics. On fresh clones of that commit
`make signoff SIGNOFF_FLAGS=--record` rebuilt the block from synthesis to
GDS and views and gave **SIGNOFF PASS** with all 19 steps passing (run
signoff-12, 11 min 8 s), `signoff run signoff/meltwater.toml --release` on
that build gave **SIGNOFF PASS** with nothing open (run rel-2), and the
test command passed its 23 steps in 5 min 12 s (run ci-11). The release
record is runs/release_1_1.rst and the recovery record
runs/recovery_1_1.rst. `signoff/pending` is empty, and every target of the
release is met. Release 1.0 (commit df435a6, tag `v1.0`) stays buildable
from its tag; a rebuild wrote the same final DEF as route 3.

Closed: the specification (now with the clock gate groups, the SRAM lead
and its window, the hold cell budget and the change list) and its review
table (with R13 to R17), the bit-exact model, the full RTL at three passes,
the testbench with ten runs (the new read_stall case among them), coverage
and the mutation check, constraints for both modes, synthesis, the layout
from the floorplan to GDS with scan chains stitched and renewed after the
tree and a scripted ECO stage on the routed database, the hand-off views
with their datasheet (`views/README.rst`), the integration notes with the
clock, keep-out, supply and IR figures of the final layout, the paths and
hold cells by class, the hold loss report, and `make signoff` from a clean
checkout.

Open: the platform has no layout for the SRAM, so it is an empty cell in
the GDS and a black box in DRC and LVS, and every figure that rests on its
typical-only model (paths through an SRAM, power, IR drop) is an estimate.
The sign-off mutation check lists five survivors (2, 12, 26, 93 and 99,
runs/mutants.rst, Mutants 8): 93 is proved equal by induction on the pass
3 store, 99 is caught by the SRAM order check and 26 by the test enable
check, 2 is an unread input bit, and 12 (the noise shift's reset value) is
unseen at the ports by reasoning only. The D pin class holds 1,119 hold
cells, 119 over its line in the specification's budget, while the total of
1,640 is under the 2,000 of the target. The test enable check reads back
109 of the 318 gates' registers; the others are covered by the scan shift
of the routed netlist only. DRC ran on the 74 of 368 windows that the
sign-off command draws.

Targets against measured results (SS corner, 941 ps), with release 1.0
beside them. Each figure names the run in `runs/` that made it; the 1.1
runs are on commit 3498300 and the 1.0 runs on df435a6.

| Target | Limit | Release 1.1 | Release 1.0 | Run (1.1) |
|---|---|---|---|---|
| Throughput, quads per cycle with input held valid | at least 99.9% | 100% | 100% | signoff-12 |
| Latency margin, (PASSES + 2) x 976 + 64 minus latency | at least 0 beats | 41 beats (latency 4,903) | 41 beats | signoff-12 |
| Latency equal to L = 5 x 976 + 23 | exactly | 4,903 beats | 4,903 beats | latency check, signoff-12 |
| Bench runs on the RTL | all pass | 10 of 10 | 9 of 9 | signoff-12 |
| Coverage of lines and branches | at least 90% | 100%, 100% | 100%, 100% | signoff-12 |
| Mutants caught | 85% of all, 70% of control | 27 of 30, 18 of 20 | 30 of 30, 18 of 20 | signoff-12 |
| Gate-level bench on the synthesized and routed netlists | all pass | 20 of 20 items | 18 of 18 items | signoff-12 |
| Cells (PASSES = 3) | about 50,000 placed | 28,015 synthesized, 32,789 after routing | 39,587, 47,829 | signoff-12 |
| Hold cells in the final layout | at most 2,000 | 1,640 | 5,617 | classes, signoff-12 |
| Standard-cell area (`cell_area_um2`) | at most 6,480 um2 | 5,985.5 um2 | 7,204.4 um2 | signoff-12 |
| Logic power in the workload (`power_mw` less the SRAMs) | at most 22.5 mW | 18.4 mW (55.3 mW in all) | 26.5 mW (63.4 mW) | signoff-12 |
| Setup slack at SS, both modes, extracted | at least +40 ps | +48.7 ps | +48.4 ps | signoff-12 |
| Hold slack at FF, both modes, extracted | at least 0 | +10.5 ps | +8.6 ps | signoff-12 |
| SRAM clock pins against the register mean | in the window of specification 9.1 | -111.8 to -100.8 ps SS, -57.7 to -46.4 ps FF | -16.6 to +25.5, -1.1 to +20.6 | clock figures, signoff-12 |
| Clock insertion delay, SS and FF | for the chip's tree | mean 266.9 and 154.0 ps, spread 21.3 and 17.5 ps | 184.7 and 107.5, 24.9 and 22.0 | clock figures, signoff-12 |
| ECO on the routed database | placed cells kept | 472 cells added, 0 moved, 912 nets routed again | 13 added, 26 nets | signoff-12 (frozen) |
| Static IR drop per rail, SRAM at 1.5 mW | at most 3% | 0.82% (5.7 mV), estimate | 1.43% (10.0 mV) | signoff-12 |
| DRC beyond a stock block, LVS | none, clean | 0, pass (SRAM a black box) | 0, pass | signoff-12 |
| Committed views equal to a rebuild | equal | 6 of 6 | 6 of 6 | signoff-12 |
| Die area, frozen outline | at most 34,048 um2 | 34,047.7 um2 (225.99 x 150.66 um, 1.500:1) | same | signoff-12 (goals) |
| Pin order | that of release 1.0 | 108 of 108 pins in place, views equal | | signoff-12 |
| Utilization | 55% planned at the floorplan | 51.9% estimated, 53.3% routed | 55.1%, 57.0% | signoff-12 |
| Keep-out: no cells, no signal routing below M5 | none | 0 cells, 0 wire shapes | same | floorplan check, signoff-12 |
| Signal routing layers | M1 to M7 | M2 to M7 signal, M4 to M7 clock | same | floorplan check, signoff-12 |
| SLVT share | at most 32% | 7.5% placed, 8.5% routed | 5.5%, 4.6% | cell check, signoff-12 |
| Register fanout | at most 32 loads | 23 placed, 23 routed | 26, 27 | cell check, signoff-12 |
| Every arithmetic stage uses 60% of the period | at least 60% at SS | 82.3% to 87.9% on the final layout (80.2% to 87.8% placed) | 81.0% to 89.0% | stage-share check, signoff-12 |
| No control output unknown after reset (four-state) | none | 0 of 3,220 cycles | 0 of 3,220 | four-state check, signoff-12 |
| Clock gates opened by `scan_en` | every readable word | 108 of 108 words | not built | test enable check, signoff-12 |
| SRAM access order of section 3.2 in every bench run | no miss | 10 of 10 runs, 8 SRAMs each | 9 of 9 | SRAM order check, signoff-12 |
| Own checks catch their planted faults | every fault | 4 of 4 | 3 of 3 | sign-off faults check, signoff-12 |
| Scan shift through every chain of the final netlist | every bit | 2,049 of 2,049 bits over 8 chains | 2,053 of 2,053 | scan shift simulation, signoff-12 |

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
output may be unknown after a reset of the minimum length, the check
that `scan_en` opens the clock gates of every readable register, the SRAM
access order check of every bench run, a scan shift
simulation of the final netlist through all eight chains, and the latency
check of the workload run, and the proof of mutant 95. It prints one line a step and closes with the
counts of passed and failed steps. CI runs it through `.ci/run`.

`make signoff` is the sign-off target. It rebuilds synthesis, the layout
to GDS and the views, proves the final netlist equal to the RTL, runs the
whole sign-off command (`signoff run signoff/meltwater.toml`, both modes
at SS, TT and FF) and then the project's own checks, the clock tree
figures with the SRAM clock window, the report of paths and hold cells by
class and the report of hold slack lost after the routed repair, and
reports every step even after a failure. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the main figures. It takes
about 11 minutes on 15 cores. `signoff run signoff/meltwater.toml --release`
applies the release bars to what is built.

Other targets: `make model`, `make cases` (writes `tests/cases/` again from
the model), `make bench` (the testbench runs in Verilator), `make synth`,
`make flow-place`, `make flow-final` (the layout to GDS),
`make equivalence`, `make early`, `make views`, `make views-commit` (copies
the committed views after a layout change), `make picture`,
`make four-state`, `make sram-order`, `make scan-shift`, `make check-floorplan`,
`make check-cells`, `make check-stage-share`, `make check-stage-share-final`,
`make clock-figures`, `make report-classes`, `make report-hold-loss`,
`make check-latency`, `make test-enable`, `make pin-order` (writes the
release 1.0 pin places again from the tag), `make mutant-95` and
`make mutant-95-proof`.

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
