Own checks: SLVT share, register fanout and latency
===================================================

1 Runs
======

The cell check (``scripts/check_cells.tcl``, target ``check-cells``) and the
latency check (``scripts/check_latency.py``, target ``check-latency``) ran at
commit a2819b9 on the layouts of the current flow run, the placed
``3_place.def`` and the routed ``final.def`` with fill. The targets were
called as ``make -f Makefile -f scripts/checks.mk``, because the Makefile does
not include the checks yet. The cell check took 33 s on the placed layout and
37 s on the routed one, and every check passed.

The results are listed below.

===============  ===========  ==========================================================
Check            Layout       Result
===============  ===========  ==========================================================
slvt-share       3_place      1,994 of 42,126 standard cells SLVT (4.73%), limit 32%
slvt-share       final        3,026 of 47,262 standard cells SLVT (6.40%)
register-fanout  3_place      9,275 register outputs, worst 31 loads, limit 32
register-fanout  final        9,275 register outputs, worst 31 loads
latency          workload     4,903 beats measured, (3 + 2) x 976 + 23 = 4,903 expected
===============  ===========  ==========================================================

The SLVT share leaves out 2,259 taps, the eight SRAMs and, on the routed
layout, 284,376 fill and decap cells (9,920 of them SLVT fill). Registers are
taken from the Liberty models, so the 1,024 SRAM read outputs, which the
timing engine lists among the register outputs, are left out by their macro
class. The worst output on both layouts is the QN pin of
``g_pass[1].u_pass_store.read_low_q`` (SDFHx3), the same 31 loads as the
placement summary gives. The clock gates are not counted as registers,
because their output is a gated clock, and each drives up to 64 flip-flops
by design. Both
counts were also taken by reading the DEF's component list with awk, with the
same result.

The testbench counts the latency as section 2.3 of the Meltwater-IBP
specification defines it. When a quad appears, it takes the number of
position beats accepted up to and including the cycle two before, less 1 and
less the quad's position. Flush and start-of-frame beats are position beats
in both.

2 Failure trials
================

Every check was run once on a bad copy in the build folder, and each failed
as listed below.

================================  ===============  ========================================================
Bad input                         Check            Result
================================  ===============  ========================================================
3_place, INV and AO32 set to SL   slvt-share       FAIL, 20,014 of 42,126 SLVT (47.51%), exit 1
3_place, 10 loads on worst QN     register-fanout  FAIL, 1 over 32 loads, worst 41 at the same QN, exit 1
3_place, SDFHx1 as R flavour      register-fanout  FAIL, could not run, 1 master without a Liberty model
DEF missing                       both             make stops with no rule for the DEF, the script exits 1
workload log, 4,903 set to 4,904  latency          FAIL, measured 4904 beats, expected 4903, exit 1
workload log, latency line gone   latency          FAIL, no latency line in the log, exit 1
latency line cut short            latency          FAIL, line not understood, exit 1
a later quad of another latency   latency          FAIL, reports a quad of another latency, exit 1
log missing                       latency          FAIL, could not read the log, exit 1
================================  ===============  ========================================================

3 Open points
=============

Synthesis left 2,961 of 39,587 cells SLVT (7.5%), and the placed layout has
1,994 (4.7%). Which step of placement moved cells off the SLVT flavour was
not traced. The check-latency target was also run with its own build of the
testbench in the checks folder, and it passed with the same figure.
