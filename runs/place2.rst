Place 2: the test command from a clean checkout
===============================================

The test command ran from a fresh clone of commit 64ded4d with an empty
home folder, as CI runs it, and took 8 min 13 s of wall time (27 min of
CPU). Every step passed.

============  ======  ==============================================================
Step          Time    Result
============  ======  ==============================================================
model         19 s    5 worked examples pass; the committed cases equal a fresh
                      generation
front         28 s    lock (not applicable outside the project), design and bench
                      pass; 9 bench runs, quad rate 100%, latency margin 41 beats
mutants       177 s   pass, the three survivors of run mutants-2
synthesis     16 s    39,587 cells, 9,275 flip-flops, 13 clock gates, SLVT 7.5%
placement     38 s    42,126 placed cells, 55.5% utilization, worst setup slack
                      +47.6 ps, largest register fanout 31
equivalence   21 s    placed netlist proved equal to the RTL, scan_en held at 0
early         3 min   placement (taps), sdc, constrained and exceptions pass
floorplan     9 s     all twelve checks pass
============  ======  ==============================================================

Against place-1 the netlist grew by 474 cells, from the arrays of slots of
the write buffers, and the worst setup slack rose from +38.2 to +47.6 ps.
The largest register fanout rose from 26 to 31 loads, within the limit of
32 but close to it.

The equivalence check still treats an unknown constant of the RTL
reference as free. One such constant is left after the reads past the
ends of words were removed; which expression gives it was not traced.

The test command ran again from a clean clone of commit 28ef5b7, after the
four-state reset check, the stage-share check and the scan shift simulation
joined it, and passed all eleven steps in 8 min 5 s with the same placement
figures. The stage-share check read 82.4 to 89.2% of the period for the 21
arithmetic stages, and the scan shift simulation compared 2,053 bits over
the eight chains with none wrong.
