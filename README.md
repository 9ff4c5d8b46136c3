# Meltwater-IBP

Meltwater-IBP is the 2x luma upscaler of a 4K-to-8K broadcast format
converter, built as a flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps).
It accepts one 10-bit pixel a clock on a 16-bit AXI4-Stream and returns one
2x2 output quad a clock on a 64-bit stream. Each stripe row of 976 columns
is interpolated by programmable 4-tap half-phase filters and then corrected
by three back-projection passes, whose gain follows a per-pixel noise
estimate (the lower median of the 3x3 absolute differences, sorted by an
odd-even merge network). Rows are kept in eight 256 x 128 single-port SRAMs.

<img src="doc/images/routed_1_2.png" alt="Routed layout" width="480">
<img src="doc/images/eco_1_2.png" alt="Cells of the release 1.2 ECO" width="480">

The pictures show the routed block of release 1.2 (made by
`make eco-picture`): the SRAM row along the north edge in stream order,
split around the 16 x 16 um keep-out of the process and voltage monitor,
and the logic band below it. On the right the placement is drawn with the
435 cells that the release 1.2 ECO added in red, in the configuration unit
and at the output stream by the east edge.

## Status

Release 1.2 adds a programmable output range: the bounds lo and hi at
0x00D and 0x00E clamp every output sample, and with their reset values
every quad equals release 1.1's. It is built as a functional ECO on the
final database of release 1.1, whose RTL, scripts and tests stay as they
are and are rebuilt by `make`. The change to the RTL, model and cases is
`eco/release_1_2.patch`, which make applies to a copy of the sources; the
ECO stages place 435 cells (the hold and repair cells among them) with
every cell of release 1.1 left where it was. The method is in the
specification, section 12, and the record of the ECO in runs/eco_1_2.rst.

Release 1.2 is commit c864b1a, tagged `v1.2`. On fresh clones of that
commit `make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.1, applied
the ECO and gave **SIGNOFF PASS** for both configurations with all 39
steps passing (run signoff-15, 39 min 2 s summed over its steps), and left the record unchanged;
`signoff run signoff/meltwater_eco1.toml --release` on that build gave
**SIGNOFF PASS** with nothing open (run rel-4); and the test command passed
its 32 steps in 13 min 5 s (run ci-17). `signoff lock` passes and
`signoff/pending` is empty. Every target of the release is met; the
release record is runs/release_1_2.rst.

Targets against measured results (SS corner, 941 ps), release 1.2 beside
release 1.1. Each figure names the run in `runs/` that made it; the 1.2
runs are on the commit tagged `v1.2`, the 1.1 runs on 3498300.

| Target | Limit | Release 1.2 (ECO layout) | Release 1.1 | Run (1.2) |
|---|---|---|---|---|
| Throughput, quads per cycle with input held valid | at least 99.9% | 100% | 100% | signoff-15 |
| Latency margin, (PASSES + 2) x 976 + 64 minus latency | at least 0 beats | 41 beats (latency 4,903) | 41 beats | signoff-15 |
| Latency equal to L = 5 x 976 + 23 | exactly | 4,903 beats | 4,903 beats | latency check, signoff-15 |
| Bench runs on the RTL | all pass | 12 of 12 | 10 of 10 | signoff-15 |
| Coverage of lines and branches | at least 90% | 100%, 100% | 100%, 100% | signoff-15 |
| Mutants caught | 85% of all, 70% of control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | signoff-15 |
| Gate-level bench on the synthesized and routed netlists | all pass | 24 of 24 items | 20 of 20 items | signoff-15 |
| Cells (PASSES = 3) | about 50,000 placed | 28,361 synthesized, 33,218 after routing | 28,015, 32,789 | signoff-15 |
| Cells of release 1.1 moved; removed | 0; only from the replaced cones, fill aside | 0 moved, 0 resized; 6 removed | | signoff-15 (frozen) |
| Cells added, hold cells included | at most 800 | 435 | | signoff-15 (frozen) |
| Hold cells in the final layout | at most 2,000 | 1,646 | 1,640 | classes, signoff-15 |
| Standard-cell area (`cell_area_um2`) | at most 6,480 um2 | 6,052.0 um2 | 5,985.5 um2 | signoff-15 |
| Logic power in the workload (`power_mw` less the SRAMs) | at most 22.5 mW | 18.5 mW (55.37 mW in all) | 18.4 mW (55.3 mW) | signoff-15 |
| Setup slack at SS, both modes, extracted | at least +40 ps | +48.7 ps | +48.7 ps | signoff-15 |
| Hold slack at FF, both modes, extracted | at least 0 | +10.5 ps | +10.5 ps | signoff-15 |
| Output rounding stage with the clamp, final layout | within the setup target, at least 60% | 810.5 ps, 86.1% | 774.7 ps, 82.3% | stage-share check, signoff-15 |
| New flip-flops against the register spread of 1.1 | inside, SS and FF | 71 of 71, 266.6 to 273.4 ps SS, 152.4 to 156.7 ps FF | | tap check, signoff-15 |
| SRAM clock pins against the register mean | in the window of specification 9.1 | -112.3 to -101.3 ps SS, -57.9 to -46.6 ps FF | -111.8 to -100.8, -57.7 to -46.4 | clock figures, signoff-15 |
| Clock insertion delay, SS and FF | for the chip's tree | mean 267.5 and 154.2 ps, spread 21.6 and 17.4 ps | 266.9 and 154.0, 21.3 and 17.5 | clock figures, signoff-15 |
| Equivalence of the final netlist with its RTL | proved | proved (patched RTL) | proved | equivalence, signoff-15 |
| Static IR drop per rail, SRAM at 1.5 mW | at most 3% | 0.82% (5.7 mV), estimate | 0.82% (5.7 mV) | signoff-15 |
| DRC beyond a stock block, LVS | none, clean | 0, pass (SRAM a black box) | 0, pass | signoff-15 |
| Committed views equal to a rebuild | equal | 6 of 6 | 6 of 6 (views/release_1_1 for the timing views) | signoff-15 |
| Die area, outline, pin order, LEF | unchanged | 34,047.7 um2, 108 of 108 pins in place, LEF equal | 34,047.7 um2 | signoff-15 |
| Utilization | 55% planned at the floorplan | 53.5% routed | 53.3% routed | floorplan check, signoff-15 |
| Keep-out: no cells, no signal routing below M5 | none | 0 cells, 0 wire shapes | same | floorplan check, signoff-15 |
| SLVT share | at most 32% | 8.5% placed, 8.7% routed | 7.5% placed, 8.5% routed | cell check, signoff-15 |
| Register fanout | at most 32 loads | 23 placed, 23 routed | 23, 23 | cell check, signoff-15 |
| Every arithmetic stage uses 60% of the period | at least 60% at SS | 83.8% to 87.9% final (82.9% to 90.5% placed) | 82.3% to 87.9% | stage-share check, signoff-15 |
| No control output unknown after reset (four-state) | none | 0 of 3,220 cycles | 0 of 3,220 | four-state check, signoff-15 |
| Clock gates opened by `scan_en` | every readable word | 110 of 110 words | 108 of 108 | test enable check, signoff-15 |
| SRAM access order of section 3.2 in every bench run | no miss | 12 of 12 runs, 8 SRAMs each | 10 of 10 | SRAM order check, signoff-15 |
| Own checks catch their planted faults | every fault | 5 of 5 | 4 of 4 | sign-off faults check, signoff-15 |
| Scan shift through every chain of the final netlist | every bit | 2,226 of 2,226 bits over 8 chains | 2,049 of 2,049 | scan shift simulation, signoff-15 |

Release 1.1 is commit 3498300, tagged `v1.1`, and release 1.0 is commit
df435a6, tagged `v1.0`; both stay buildable from their tags. The
configuration `signoff/meltwater.toml` signs off release 1.1 and
`signoff/meltwater_eco1.toml` release 1.2, and `signoff/meltwater_two_pass.toml` the two-pass derivative below; `make signoff` runs all three.

Closed: the specification (now with the output range, the ECO method and
its targets, and the change list) and its review table (R18 to R21 for
this change), the bit-exact model and cases of both releases, the RTL,
coverage and mutation checks of both, the layout of release 1.1 from the
floorplan to GDS and the ECO layout on it, the equivalence of each final
netlist with its RTL, the hand-off views of release 1.2 with those of
release 1.1 kept beside them, the integration notes, and `make signoff`
from a clean checkout.

Open: the platform has no layout for the SRAM, so it is an empty cell in
the GDS and a black box in DRC and LVS, and every figure that rests on its
typical-only model (paths through an SRAM, power, IR drop) is an estimate.
The mutation runs of both releases list the same five survivors
(runs/mutants.rst, Mutants 8 and 9): 93 is proved equal, 99 is caught by
the SRAM order check and 26 by the test enable check, 2 is an unread input
bit, and the noise shift's reset value (12, 13 in release 1.2) is
proved equal on the registers that the index path reads, with a cone check that the index path reaches nothing else; the last step from these to the ports is argued, not proved (Mutants 10). The D pin class holds 1,119 hold
cells, 119 over its line in the specification's budget, while the total of
1,646 is under the 2,000 of the target. The test enable check reads back
the words of 111 of the 322 gates; the others are covered by the scan shift of
the routed netlist only. DRC ran on the 74 of 368 windows that the
sign-off command draws.

The block is one flat level, so no flat timing across a hierarchy arises.

## Two-pass derivative (release 1.3, first full pass)

Release 1.3 adds a second product: the same block with two correction
passes and five SRAMs, for a chip that cannot spend the area of three
passes. The released sources stay as they are; the derivative is
`two_pass/two_pass.patch` on the release 1.2 copy (RTL, model, case
generator, testbench case folder), its own layout settings
(`flow/settings_two_pass.tcl`) and pin script (`flow/pins_two_pass.tcl`),
built by make in `build/two_pass` and signed off by
`signoff/meltwater_two_pass.toml` with its own locked limits. The memory
map keeps no residual row: each pass recomputes the older residual from
its stored estimate and an input row, and pass 2's odd estimate stream is
split by column range over the spare words of four SRAMs (specification,
section 13; review findings R22 to R28).

<img src="doc/images/routed_two_pass.png" alt="Routed layout of the two-pass derivative" width="400">

Its RTL and outline are frozen at commit 957389c (specification 13.12). Its
first full pass on commit a3df240 gave **SIGNOFF PASS** for
`meltwater_two_pass` (run tp-3, runs/two_pass_1_3.rst), and so did commit
7d00116, after its shared SRAM port moved into a wrapper of its own (run
tp-4, same figures). `signoff/pending` stays empty. `make signoff` on a
fresh clone of 0093c44 passed all 59 steps with SIGNOFF PASS for releases
1.1 and 1.2 and the derivative, and rebuilt the final DEFs of releases 1.1
and 1.2 byte for byte (run signoff-17; signoff-16 on 7dd559d before it),
and the test command passed its 39 steps in 15 min 17 s (run ci-19), and
again in 13 min 4 s on 49462c6, after a change of the derivative's make
rules only (run ci-20). The main figures of tp-3 are
listed below.

| Target | Limit | Derivative (tp-3) |
|---|---|---|
| Throughput, latency margin | at least 99.9%, 0 beats | 100%, 46 beats (latency 3,922 = 4 x 976 + 18) |
| Bench runs, coverage | all pass, at least 90% | 12 of 12, 100% lines and branches |
| Mutants caught, all and control | 85%, 70% | 86.7%, 95.0% |
| Die, utilization | 55% at 1.5:1 from the first synthesis | 178.20 x 118.80 um (21,170 um2), 56.6% routed |
| Cells | about 43,000 planned, at most 86,000 | 21,055 synthesized, 24,266 in the final layout |
| Standard-cell area, hold cells | recorded beside release 1.2 | 4,191.8 um2, 884 (release 1.2: 6,052.0 um2, 1,646) |
| Setup at SS, hold at FF, both modes | at least 0 | +51.1 ps, +10.9 ps |
| Power in the workload, static IR drop | at most 3% | 36.55 mW (23.15 mW SRAMs, estimate), 0.68% |
| SRAM clock pins against the register mean | window of specification 9.1 | -102.0 to -91.9 ps SS, -53.5 to -42.8 ps FF |

Open for the derivative: its closure and release (views in
`views/two_pass` are those of this first layout), the last step of the
mutant 12 proof (argued, as for release 1.2; runs/mutants.rst, Mutants
11), and the SRAM without layout, as for the three-pass block.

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
check of the workload run, and the proof of mutant 95. For release 1.2 it
then runs the model and cases of the patched copy, the sign-off command's
lock, design, bench and mutation checks of `signoff/meltwater_eco1.toml`,
the ECO stages to GDS, the equivalence of the ECO netlist with the patched
RTL, the tap check, the floorplan check, the stage-share check and the scan
shift of the ECO layout. For the two-pass derivative it runs the model
and cases of its copy, the lock, design, bench and mutation checks of
`signoff/meltwater_two_pass.toml`, its layout through detailed placement,
the equivalence of its placed netlist with its RTL, its early sign-off and
the floorplan and scan check of its placed design. It prints one line a
step and closes with the counts of passed and failed steps. CI runs it
through `.ci/run`.

`make signoff` is the sign-off target. It rebuilds synthesis, the layout
to GDS and the views, proves the final netlist equal to the RTL, runs the
whole sign-off command (`signoff run signoff/meltwater.toml`, both modes
at SS, TT and FF) and then the project's own checks, the clock tree
figures with the SRAM clock window, the report of paths and hold cells by
class and the report of hold slack lost after the routed repair. It then
applies the ECO of release 1.2 (`make eco-synth`, `make eco-final`,
`make eco-views`), proves the ECO netlist equal to the patched RTL, runs
`signoff run signoff/meltwater_eco1.toml` and every own check on the ECO
layout (floorplan and scan targets, cells placed and final, stage share
placed and final, clock figures with the SRAM window, the tap check, the
class report, four-state, test enable, SRAM order, scan shift and
latency). It builds the two-pass derivative to GDS and views, proves its
netlist equal to its RTL, runs `signoff run
signoff/meltwater_two_pass.toml`, every own check on its layout and the
proofs of its equal mutants (`make two-pass-mutant-proofs`), and reports
every step even after a failure. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the main figures. It takes
about 50 minutes on 15 cores (48 min 51 s in run signoff-17). `signoff run signoff/meltwater.toml --release`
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
`make mutant-95-proof`. The ECO of release 1.2 has `make eco-source`
(the patched copy in `build/eco1/src`), `make eco-synth`,
`make eco-layout`, `make eco-final`, `make eco-views`,
`make eco-equivalence`, `make eco-picture`, `make eco-tap-figures`, the
checks `make eco-check-floorplan`, `eco-check-cells-placed`,
`eco-check-cells-final`, `eco-stage-share`, `eco-stage-share-final`,
`eco-clock-figures`, `eco-classes`, `eco-scan-shift`, `eco-four-state`,
`eco-test-enable`, `eco-sram-order`, `eco-latency` and `eco-model`, and
the sign-off targets `make eco-signoff-front`, `eco-signoff-mutants` and
`eco-signoff-run`. The derivative's targets start with `two-pass-`
(`two_pass/two_pass.mk`): `two-pass-source`, `two-pass-synth`,
`two-pass-place`, `two-pass-final`, `two-pass-views`, `two-pass-picture`,
`two-pass-equivalence`, its own checks and its sign-off runs.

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
