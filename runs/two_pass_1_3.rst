Two-pass derivative, first full pass
====================================

The two-pass derivative of release 1.3 (Meltwater-IBP specification,
section 13) was taken from its first synthesis to GDS, views and a whole
sign-off run. Its RTL, model, cases and testbench change are the patch
``two_pass/two_pass.patch`` on the release 1.2 copy, and its layout runs the
release's flow scripts with its own settings and pin script. The layout of
these runs was built once, from the RTL frozen at commit 957389c, and its
final DEF (MD5 02ff66b9...) stayed the same through the three sign-off runs
below, because only cases, checks and configuration changed between them.

.. image:: ../doc/images/routed_two_pass.png
   :width: 480
   :alt: Routed layout of the two-pass derivative

The picture (``make two-pass-picture``) shows the SRAM row along the north
edge, SRAMs 0 and 1 west of the keep-out and SRAMs 2 to 4 east of it, with
logic in the row's spare width around the keep-out and in the 28.5 um band
below the row.

1 Runs
------

The runs are listed below.

==========  =======  ==========================================  =============================================
Run         Commit   Content                                     Result
==========  =======  ==========================================  =============================================
tp-1        957389c  synthesis, layout to GDS, views, own        layout passes every own check; sign-off FAIL
                     checks, whole sign-off                      on design and record
tp-2        2809582  whole sign-off with ``--record`` after      FAIL on faults; record rows written
                     folding the bench into 12 runs
tp-3        a3df240  whole sign-off with the case list mended    SIGNOFF PASS, 31 passed, 3 not applicable
                     and the views committed
tp-4        7d00116  whole sign-off after the shared SRAM port   SIGNOFF PASS, 31 passed, 3 not applicable
                     moved into its own wrapper
==========  =======  ==========================================  =============================================

Run tp-1 failed the design check on the number of bench runs.

::

   FAIL  design       13 of 14 items passed, 61 s
           fail bench/runs: 19 runs (at most 12)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for meltwater_two_pass: run once with --record, and commit it

The derivative's seven new cases had each been given a run of its own. The
generator now writes each of them as a second part of the release case
whose subject it shares (config_next after config, reset_access after
reset, short_rows after short, split_columns and seed 2's idle pattern
after row_end, stall_every after read_stall, range_two after range), joined
by idle cycles and a short reset, so that each part drives the same items
as before and every quad of both parts is checked. The three-pass
generation is unchanged, byte for byte.

Run tp-2 failed its planted faults before planting them.

::

   ERROR faults       1 of 3 items passed, 17 s
           error column_bit: the command fails without the fault: make[2]: *** [tools/tools.mk:207: sram-order] Error 1
           note: the project is over 3 GB, so its copies lack 315 built files of over 1 MB

The sign-off command plants each fault in a copy of the project that leaves
out built files over 1 MB. Six of the derivative's generated case files are
larger, and the copy's source stamp was unchanged, so make kept the copy
without them and six bench runs found no case. The source stamp now
compares a list of the written cases with their sizes, and the copy is
made again when one is missing or differs. The fault check then passed 3
of 3 (run two_pass_faults), and tp-3 passed.

2 Figures
---------

The figures of run tp-3 are listed below beside release 1.2 (run
signoff-15). Figures through an SRAM are estimates, because its model is
typical only.

============================================  ===================  ===================
Figure                                        Derivative (tp-3)    Release 1.2
============================================  ===================  ===================
Die                                           178.20 x 118.80 um   225.99 x 150.66 um
Die area                                      21,170 um2           34,048 um2
Utilization                                   56.6%                53.5%
SRAMs                                         5                    8
Synthesized cells, flip-flops                 21,055, 6,098        28,361, 9,350
Cells in the final layout                     24,266               33,218
Standard-cell area                            4,191.8 um2          6,052.0 um2
Hold cells                                    884                  1,646
Setup slack at SS, sign-off                   +51.1 ps             +48.7 ps
Hold slack at FF, sign-off                    +10.9 ps             +10.5 ps
Power in the workload, all                    36.55 mW             55.37 mW
Power of the SRAMs                            23.15 mW             36.9 mW
Static IR drop                                0.68%                0.82%
Latency                                       3,922 beats          4,903 beats
Latency margin                                46 beats             41 beats
Throughput                                    100%                 100%
Coverage of lines and branches                100%, 100%           100%, 100%
Mutants caught, all and control               86.7%, 95.0%         27 of 30, 18 of 20
Clock insertion mean, SS and FF               227.6, 133.3 ps      267.5, 154.2 ps
Register spread, SS and FF                    16.6, 13.3 ps        21.6, 17.4 ps
SRAM pins against the register mean, SS       -102.0 to -91.9 ps   -112.3 to -101.3 ps
SRAM pins against the register mean, FF       -53.5 to -42.8 ps    -57.9 to -46.6 ps
Stage share, final (placed)                   80.7% to 87.2%       83.8% to 87.9%
                                              (79.5% to 88.0%)
DRC windows                                   44 of 216            74 of 368
============================================  ===================  ===================

The flow's own figures of the finish stage are +42.6 ps setup at SS and
+11.8 ps hold at FF, with 0 router violations and 215,633 um of wire. The
placed design had +53.4 ps of setup at SS with scan flip-flops, clock gates,
the derates and the uncertainty (run tp-1). Every stage took seconds on
eight threads, 29 s from the floorplan to GDS.

The worst setup path of the layout runs inside the interpolator's vertical
sum (+42.6 ps on the flow's extraction), as in the three-pass block. The
split stream's capture, the residual recompute and the requests that cross
to SRAM 0 keep 66 ps or more: the recompute into the correction pass +66.9
ps, the stored quad into the recompute +66.5 ps, the register to SRAM input
class +122.8 ps and the SRAM output to register class +521.8 ps.

3 Own checks
------------

Every own check of the derivative passed on this layout: floorplan and scan
targets on the placed and the final DEF (utilization 56.6%, 8 chains of 762
to 763 flip-flops), SLVT share 9.2% and register fanout 26, stage share
placed and final, clock figures with the SRAM window, classes, four-state,
test enable with 78 words, SRAM order over 12 runs with five monitors,
scan shift of 2,054 bits, latency 3,922 beats, the equivalence of the
placed and final netlists with the RTL, and the model with its cases.

4 Mutation
----------

Sign-off's mutation run left five survivors. Their reasons are listed
below.

========  ==========================================  ===========================================
Mutant    Change                                      Reason
========  ==========================================  ===========================================
1         bit 12 of the input stream's data stuck     bits 13:12 of a pixel or command beat carry
          at 0                                        nothing (allowed unread input)
12        reset value of the noise shift              proved as for release 1.2, with the proof
                                                      carried over to the derivative's RTL
                                                      (runs/mutants.rst, Mutants 11)
16        bit 109 of SRAM 1's write data stuck at 0   that bit is only read back on rd_out[109],
                                                      which drives nothing (``make
                                                      two-pass-mutant-proofs``)
28        bit 10 of a gain word's read value stuck    proved equal to the derivative's netlist
          at 0                                        (``make two-pass-mutant-proofs``)
97        a column counter bit inverted (control)     caught by the SRAM order check (fault
                                                      column_bit)
========  ==========================================  ===========================================

The proof rule also runs a control mutant (bit 110 of SRAM 1's write data
stuck at 0), which equivalence must find different, and checks that
rd_out[110] is read. Both controls behave as expected.

5 Next
------

After tp-3 the merge of the two requesters in front of SRAMs 0, 2, 3 and 4,
which the RTL wrote four times, moved into a wrapper of its own
(``mw_shared_sram``). The netlist kept its cells and the layout its
figures, and run tp-4 signed it off again. The derivative's
closure and release follow: its hand-off views in ``views/two_pass`` are
those of this layout, and its integration figures are those above.
