Mutants 1 to 3: the mutation check
==================================

Mutants 1 (commit 92b9617) stopped before drawing a mutant: with no mutant
on, the workload run failed on the RTL as the mutation check reads it,
although it passed on the RTL in the simulator. Every quad differed from
the first one on.

The cause was found by reading the RTL through the same steps in a copy and
simulating the result with the development harness. The input store's rows
came out right only in column 5g of each group. The SRAM words held the
first column of each group and zeros in the other four. The write buffers
were written with variable part-selects (``write_upper[24*slot +: 24] <=``).
The reading turns them into part-selects with a signed index, which the
simulator that runs the check evaluates wrongly, while the event-driven
simulator gives the right answer on the same netlist. The write buffers, the
residual and index buffers and the gain tables are now arrays of slots, and
reads of capture words go through case statements, so the RTL holds no
variable part-select that any of these steps must get right. A new variable
part-select in the RTL can bring the fault back.

Mutants 2 (commit d6d4c18) passed in 184 s: the runs caught at least 26 of
the 30 mutants drawn over all modules and 14 of the 20 in control logic.
Three mutants survived.

====  ===============================================  ====================================
No.   Mutant                                           Finding
====  ===============================================  ====================================
4     a constant bit of the gain-table read decode     a real weakness: no run reads back
      inverted (entry e answers for e with bit 3       every gain entry with distinct
      flipped)                                         values; a better test is open
95    pass 3's "last residual word complete" term      changes only SRAM writes: words are
      inverted                                         written early with part of their
                                                       columns and again complete before
                                                       their next read
102   bit 1 of the input column counter's increment    changes only an idle SRAM read: the
      inverted                                         count visits every column of each
                                                       group of four in another order and
                                                       meets columns 0 and 974 at their own
                                                       beats, so only the read-enable term
                                                       for column 975 differs
====  ===============================================  ====================================

Mutants 95 and 102 were worked through by hand and were not proved by a
tool; the check itself left them undecided.

Mutants 3 (commit 84e0907) followed a change of the configuration case, which
now writes 32 distinct values into each gain table and reads back every tap
and every gain entry. Mutant 4 is caught there. The check passed in 158 s
with mutants 95 and 102 as the only survivors.

Mutants 4: the two survivors against an SRAM order check
---------------------------------------------------------

The two survivors change nothing at the block's ports, so no run of the
sign-off bench, which sees only the ports, can catch them. A project check
was added that watches the SRAMs instead (``make sram-order``). It runs
every bench case again in the event-driven simulator with a monitor in each
of the eight SRAM models, which fails a run on an access to an unused word
(195 and 245 to 255) and on a word read twice or written twice without the
other access between, as the access schedule of the Meltwater-IBP
specification (section 3.2) gives it. A reset cuts a word's cycle short, so
the monitor forgets the order from the first edge at which ``rst_n`` is
sampled low until ``s_axis_tready`` may rise again. A first version that
forgot it only while ``rst_n`` was low failed on the RTL itself in the
reset run, because the beat accepted at the reset edge still reads its
word one cycle later (section 7.2).

Each survivor was applied to a scratch copy of the RTL by hand.

====  ================================================  ===========================================
No.   Change in the copy                                Result
====  ================================================  ===========================================
95    the term inverted in pass 3 only (``LAG == 17``)  every access of pass 3's two SRAMs (time,
                                                        word, read or write, write data) equal to
                                                        the RTL's in all nine bench runs
102   ``column[1]`` inverted ahead of the increment     caught in all nine runs: the input store
                                                        reads the unused word 195 at each row end
====  ================================================  ===========================================

The earlier reading of mutant 95 was wrong. It sets the pending flag of
the residual write at almost every beat, but the write's beat, word and
data come from other terms, so pass 3's SRAMs see exactly the same
accesses. It changes only the flag's value between writes, which nothing
reads. That was measured over the nine runs and is not proved.

The change of mutant 102 is committed as a deliberate fault of the SRAM
order check (``tests/sram_order/column_bit.patch``), beside two others
that write or read every input-store word twice. The sign-off command's
fault check plants each in a copy of the project and passed: the order
check passes on the clean copy and fails on each patched one with the
expected message. The sign-off mutation check itself does not run the
order check, so it still lists 95 and 102 as survivors.

Mutants 5: a sequential check of mutant 95
------------------------------------------

The sign-off mutation run (version 1.6d) names mutant 95 exactly: the term
``(residual_word == 7'd97) & (residual_slot == 4'd4)`` of ``word_complete``
in ``rtl/mw_pass_store.v``, line 213, inverted in
``g_pass[2].u_pass_store`` only. It lies in the pass 3 store, not in the
correction pass as the first reading had it. ``make mutant-95`` applies it
to a copy of the RTL, synthesizes the copy and checks it against the
unchanged RTL with the equivalence tool's sequential mode, from one reset
cycle. The results are listed below.

==========================================  ===========  ====================================================
Run                                         Wall time    Outcome
==========================================  ===========  ====================================================
whole block, macro pins unchanged           48 s         different at the even macro's address in frame 16,
                                                         while the macro is not enabled
whole block, idle macro pins held at zero   38 min       no answer (exit 2), the time budget used up
pass 3 store alone, idle pins held at zero  16 min       no answer (exit 2), no relation between registers
control mutant 0, pass 3 store alone        2 s          different at the even macro's enable, frame 2
control mutant 0, whole block               44 s         different at the even macro's enable, frame 14
==========================================  ===========  ====================================================

The mutant drives the pending word register, which sets the even macro's
address even in cycles in which the macro is not enabled, so a comparison
at the macro pins differs at once. Both copies were therefore given a
patch that holds an idle macro's address and write data at zero, which
the macro's model ignores. With it, the tool found no difference and gave
no proof. The pending word register really differs between the copies, and
a proof needs an invariant that ties it to the column counters, which the
tool's search did not find. The tool reports no bound or induction depth,
so none can be given. The pass 3 store reaches the rest of the block only
through its ports and its two macros, so a proof on it would have covered
every point that the change can reach.

The equivalence tool thus neither proved mutant 95 nor found a
difference, and the proof of Mutants 6 was made with open tools instead. The control, mutant 0 of the
same module, which the bench catches, was found different on both scopes.

Mutants 6: mutant 95 proved equal by induction
----------------------------------------------

Because the equivalence tool gave no answer, the same cut was checked
with the open formal tools (``make mutant-95-proof``,
``tests/mutant95/``). Yosys reads both copies of the pass 3 store, each
with the idle pin patch, cuts both SRAM macros to ports and builds a
miter that compares the store's outputs and every input pin of both
macros (enable, write enable, address, write data, clock) in every cycle.
The macros' read data are free inputs shared by both copies, so a pass
holds for any read data. Both copies start from one unknown state, since
the mutant is the same silicon with one gate changed: every register of
the mutant reads the golden copy's value in the first cycle. Reset is
assumed high in the first cycle and is free after it.

Two kinds of auxiliary assertion are added, and the engine proves them with
the miter rather than assuming them: every register pair other than the
pending flag and the pending word is equal, and a lemma ties the three
column counters of the store to each other and the pending flag and word
of both copies to the residual column (``tests/mutant95/store_lemma.v``).
With them the miter is 2-inductive. The results are listed below.

=====================================  ===========  ====================================================
Run                                    Wall time    Outcome
=====================================  ===========  ====================================================
mutant 95, k-induction (depth 2)       7 s          proved: base case and induction pass
control mutant 0                       2 s          fails the base case with a trace, at the reset cycle
late control, row-end word one early   3 s          base case passes, induction fails, no proof (exit 1)
mutant 95, PDR, same miter             28 min       no answer at frame 72, stopped
=====================================  ===========  ====================================================

The engine's summary for mutant 95 reads:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Mutant 95 is therefore proved equal to the RTL at the ports of the pass 3
store and at the pins of its two macros, with an idle macro's address and
write data held at zero in both copies. The store reaches the rest of the
block only through these, so the mutant changes nothing that the block
does, but the proof rests on the macro ignoring its address and write
data while it is not enabled, which the macro's simulation model does
and its Liberty does not state. The lemma names registers and the
976-column row, so a change of the store needs it revised. The late
control shows that a change that the bench catches long after reset ends
the proof without a pass; it gives no trace, because k-induction at depth
2 does not reach it. The proof runs in both test suites.

Mutants 7: the proof on the gated RTL
-------------------------------------

Every register group of the pass 3 store is now clocked through
``mw_clock_gate``, which places the integrated clock gate
``ICGx1_ASAP7_75t_L``, and the store has a ``scan_en`` input. The proof
of Mutants 6 stopped at elaboration. Its model is also single-clock: the
engine loads every flip-flop at every step whatever drives its clock pin,
so a gated register read as it stands would load as if its gate were
always open.

The proof now reads ``rtl/mw_clock_gate.v`` with the cell as an empty box
(``tests/mutant95/gate_box.v``), and ``scan_en`` is tied low in the unit
top. After the miter is built, ``tests/mutant95/clock_enables.py``
replaces each gate by ENA | SE, moves every flip-flop behind it to the
gate's CLK and puts a select in front of its D pin that holds the
register while that enable is low. A select is used rather than an
enable flip-flop so that the hold path reads the register's shared value
in the first cycle. The model is sound for the following reason. The
gate's latch is open while CLK is low, so during the high phase it holds
ENA | SE as it stood at the rising edge, and GCLK (CLK and the latch)
rises exactly at the rising edges of CLK at which that value is high and
at no other time. A flip-flop behind the gate therefore loads the same
data at the same edges as a flip-flop on CLK with the enable ENA | SE.
This assumes that ENA settles ahead of the rising edge, which is the
gate's setup check in timing analysis and is not covered by the proof.

The script converts 88 flip-flop cells behind 60 gates, 30 in each copy.
The six delayed read strobes stay on the free clock. It stops when it
finds no gate, a gate that drives no flip-flop, a gated clock that
reaches anything but a flip-flop's clock pin (another gate included) or
a flip-flop behind a gate that is not a plain rising-edge flip-flop.
It then reads its own result back and stops if a gate is left or if the
flip-flops do not all run on one clock input. Each of these stops was
seen once on a hand-edited miter or a broken copy of the script. The
conversion was also compared once in simulation, outside the rule: the
golden store with the cell's simulation model and the converted store of
one copy ran 400,000 cycles of random input, advance and reset and
agreed at the outputs, at every macro pin and in the macro contents at
the end. With every enable forced high, the same comparison differed
from cycle 3 on.

The lemma, the register equalities and the shared start state are those
of Mutants 6, and the miter is still 2-inductive. All four patches apply
to the new RTL with line offsets and were kept as they were. The
results are listed below, with the wall time of the whole make rule.

=====================================  ===========  ====================================================
Run                                    Wall time    Outcome
=====================================  ===========  ====================================================
mutant 95, k-induction (depth 2)       6 s          proved: base case and induction pass
control mutant 0                       2 s          fails the base case with a trace, at the reset cycle
late control, row-end word one early   5 s          base case passes, induction fails on the lemma,
                                                    no proof (engine UNKNOWN, rule fails)
=====================================  ===========  ====================================================

The engine's summary for mutant 95 reads:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: engine_0 did not produce any traces
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The proof covers the store with ``scan_en`` low only, so scan shifting
is outside it. It still rests on the macro ignoring its address and
write data while not enabled, as in Mutants 6.

Mutants 8: the mutation check on the gated RTL
----------------------------------------------

The sign-off mutation run on the gated RTL (signoff-10, commit b10a1db,
version 1.6d) caught enough mutants to pass and listed five survivors. The
draw changes with every change of the RTL, so the numbers are those of
this run. Each survivor was read against the RTL, and each is either
unseen at the ports or caught by a check of the project.

====  ==================================================  ============================================
No.   Mutant                                              Finding
====  ==================================================  ============================================
2     bit 12 of the input beat register stuck at 0        read by nothing: bits 13:12 of a beat carry
                                                          nothing in any beat kind (the structure
                                                          check's allowed unread input)
12    bit 2 of the noise shift's reset value inverted     unseen at the ports by reasoning, not
                                                          proved: the value is replaced at the first
                                                          frame row's column 0 at the noise stage,
                                                          before any index of a frame row is formed
26    the test enable of gain word 95's clock gate        caught by the test enable check
      stuck at 0                                          (``make test-enable``); the bench ties
                                                          ``scan_en`` low and the layout flow ties
                                                          every gate's test enable to ``scan_en``
93    pass 3's "last residual word complete" term         the mutant of Mutants 5 to 7 (there 95),
      inverted                                            proved equal on the gated RTL
99    bit 1 of the input column counter's increment       the mutant of Mutants 4 (there 102),
      inverted                                            caught by the SRAM order check
====  ==================================================  ============================================

The test enable check was added for mutant 26. It fails on the mutant with
``gain 95 (0x15f): read value 0x080`` and passes on the RTL, and the
sign-off fault check plants the mutant as ``gain_95_enable``. It covers
the 109 gates whose registers can be read back (the pointer, the shadow
words, the gain words and the frame count), not the other 209.

Mutants 9: the mutation check of release 1.2
--------------------------------------------

The ECO configuration's sign-off runs (eco-sign-1 on the working tree after
commit e046bd9, and signoff-14 on a fresh clone of 216d7da, with the same
draw) took their mutants from the patched RTL and caught 27 of 30
of all mutants and 18 of 20 control mutants, which passes (at least 85% and
70%). Its survivors are the five of Mutants 8, under the numbers below,
and none lies in the logic that release 1.2 adds. Coverage of the patched
RTL was 586 of 586 lines and 313 of 313 branches.

====  ==================================================  ============================================
No.   Mutant                                              Finding
====  ==================================================  ============================================
2     bit 12 of the input beat register stuck at 0        as in Mutants 8: read by nothing
13    bit 2 of the noise shift's reset value inverted     mutant 12 of Mutants 8
26    the test enable of gain word 95's clock gate        caught by the test enable check, run on the
      stuck at 0                                          patched copy (``make eco-test-enable``)
93    pass 3's "last residual word complete" term         as in Mutants 8, proved equal
      inverted
99    bit 1 of the input column counter's increment       caught by the SRAM order check, run on the
      inverted                                            patched copy (``make eco-sram-order``)
====  ==================================================  ============================================

The test enable check of the patched copy reads back 110 words, the two
bounds among them. A fault that ties the lower bound's test enable low
(``eco/faults/lower_bound_enable.patch``) makes it fail with ``lower bound
(0x00d): read value 0x000``; the ECO configuration plants it as
``lower_bound_enable``.

Mutants 10: mutant 12 proved by induction and a cone check
----------------------------------------------------------

Mutant 12 of Mutants 8 (13 of Mutants 9) gives the noise stage's shift
register the reset value 6 in place of 2. ``make mutant-12-proof``
(``tests/mutant12/``) builds a golden and a mutant copy of the RTL of
release 1.1 with the macros cut out as shared free inputs and the clock
gates as boxes, and proves by induction at depth 2, from a common
arbitrary start state with ``rst_n`` low in the first cycle and
``scan_en`` held low, the properties below.

- Every register that the index path reads, the three passes' gain
  registers among them, is equal in the two copies in every cycle: the
  reset tree, the advance copies, the input stream, configuration, control,
  the noise position and the noise estimator's data registers, the input
  store outside the index path, and the enable, write and address pins of
  the two input store SRAMs.
- The 22 registers of the index path (the noise index, its delay lines, the
  index words of the input store and the pass index delays) may differ
  only as a lemma bounds them: before the first frame row reaches the noise
  stage, or within fixed beat counts after it. Each pass's gains stay 128
  until the first frame row reaches that pass, so a differing index looks
  up the same gain in both copies.

A cone check (``tests/mutant12/index_cone.py``) then follows the index
path forward through logic, registers, clock gate boxes and the input
store's SRAM words, which the lemma models, and stops at the registers
that the induction proves equal. It must reach no output port, no other
SRAM pin and no register outside those two sets. It reaches the gain
registers of the three passes and the input store's checked registers,
and nothing else.

The runs are listed below (a machine loaded by a sign-off run beside them).

=================  ==========================================  =========  ==================================
Run                Input                                       Wall time  Result
=================  ==========================================  =========  ==================================
proof12-1          mutant 12                                   9 min 18   base and induction pass, cone
                                                                          check passes
proof12-control    mutant 12 and a shift load one row late     56 s       induction fails on the lemma
                   (``control.patch``), which the bench
                   catches
proof12-leak       mutant 12 and an index bit into the         8 min 39   induction passes, cone check
                   residuals (``leak.patch``)                             fails: it reaches
                                                                          ``g_pass[*].u_correction_pass
                                                                          .residual``
=================  ==========================================  =========  ==================================

The leak run shows that the induction alone would not see a leak of the
index into the datapath. What no tool checks is the last step: that the
equal registers and the contained cone make every output port equal.
It follows from the two results by induction over the cycles and is
argued, not proved. The proof also takes the clock gate model as given,
holds the pass store macros as free inputs shared by both copies, and
covers the functional mode only.

Mutants 11: the mutation check of the two-pass derivative
---------------------------------------------------------

The sign-off command's mutation run on the derivative's RTL (runs tp-1 to
tp-3) caught 86.7% of all mutants and 95.0% of the control mutants. Five
survived, and each is settled as listed below.

========  ==========================================  =============================================
Mutant    Change                                      Outcome
========  ==========================================  =============================================
1         bit 12 of the input stream's data stuck     unread input bit, allowed by the sign-off
          at 0                                        configuration
12        bit 2 of the noise shift's reset value      proved as mutant 12 of release 1.2, on the
          inverted                                    derivative's RTL (``make
                                                      two-pass-mutant-12-proof``)
16        bit 109 of SRAM 1's write data stuck at 0   the macro returns that bit only on
                                                      rd_out[109], which drives nothing in the
                                                      synthesized netlist (``make
                                                      two-pass-mutant-proofs``)
28        bit 10 of a gain word's read value stuck    proved equal to the synthesized netlist,
          at 0                                        whose equivalence with the RTL the flow
                                                      proves (``make two-pass-mutant-proofs``)
97        a column counter bit inverted (control)     caught by the SRAM order check, whose
                                                      planted fault column_bit is this change
========  ==========================================  =============================================

Mutant 16 cannot be proved equal by the equivalence check, because the
register that holds bit 109 is not reset and can hold a 1 at the macro's
pin before it is first loaded with 0, so the pins differ while no reader
sees them. The check of rd_out[109] reads the netlist that equivalence
proves equal to the RTL. The proof rule runs two controls: bit 110 stuck
at 0, which equivalence finds different, and the same load count on
rd_out[110], which must find its readers. Both behave as expected.

The proof of mutant 12 was carried over to the derivative. Its file list
now comes from the design file, and its lemma models the derivative's
index store: one index row in twenty-column words on SRAM 1, with the
bound up to which each word may differ (word n up to beat 20n + 26, word
48 up to beat 982; tightening either by one beat makes the induction
fail). SRAM 0 holds split stream words from the datapath, so it is shared
by both copies like the pass store macros, and the cone check covers its
pins. The runs are listed below.

=================  ==========================================  =========  ==================================
Run                Input                                       Wall time  Result
=================  ==========================================  =========  ==================================
proof12-tp-1       mutant 12                                   3 min 11   base and induction pass, cone
                                                                          check passes
proof12-tp-ctrl    mutant 12 and the late shift load           2 min 51   induction fails on the lemma
                   (``control.patch``)
proof12-tp-leak    mutant 12 and an index bit into the         2 min 1    induction passes, cone check
                   residuals (``leak.patch``)                             fails at ``g_pass[*].u_correction
                                                                          _pass.residual``
proof12-tp-2       mutant 12 on the RTL with the shared        2 min 48   base and induction pass, cone
                   request port in its own wrapper                        check passes
=================  ==========================================  =========  ==================================

As for release 1.2, the last step from the equal registers and the
contained cone to equal ports is argued, not proved, and the proof takes
the clock gate model as given and covers the functional mode only.

Mutants 12: the derivative's draw after the shared request port moved
---------------------------------------------------------------------

The sign-off command draws its mutants from the synthesized design, so
the move of the shared request port into ``mw_shared_sram`` (commit
7d00116) changed the draw of the derivative. Runs signoff-17 and tp-5,
both after that move, caught 90% of all mutants (27 of 30) and 95% of the control
mutants (19 of 20), where Mutants 11 gives tp-3's draw. Four survived,
and each is one of the changes settled in Mutants 11, as listed below.

========  ==========================================  =============================================
Mutant    Change                                      Outcome
========  ==========================================  =============================================
1         bit 12 of the input stream's data stuck     unread input bit, allowed by the sign-off
          at 0                                        configuration
14        bit 2 of the noise shift's reset value      mutant 12 of Mutants 11, proved by
          inverted                                    ``make two-pass-mutant-12-proof``
                                                      (proof12-tp-2)
29        bit 10 of a gain word's read value stuck    mutant 28 of Mutants 11, proved equal by
          at 0                                        ``make two-pass-mutant-proofs``
96        a column counter bit inverted (control)     mutant 97 of Mutants 11, caught by the SRAM
                                                      order check (fault column_bit)
========  ==========================================  =============================================

The SRAM 1 write bit of Mutants 11 (mutant 16) is not in this draw. Its
argument and the proof rule's check of it stay, since they hold for the
RTL whichever mutants are drawn.

Mutants 13: the mutation check of release 1.5
---------------------------------------------

The sign-off run of release 1.5 (so-eco2-2 on e3e451d) drew its mutants
from the RTL of the release 1.5 patch and caught 27 of 30 of all mutants
and 18 of 20 control mutants, which passes. Its survivors are the five of
Mutants 9 under the same numbers (2, 13, 26, 93 and 99), with the same
findings, and no mutant of the draw lies in the flag logic. The flag logic
was tested by hand instead: six faults planted in scratch copies of its
RTL (the hi = 1023 block removed, reads without the pending bits, a clear
that does nothing, a clear that leaves the pending bits, flush rows that
set the flag, and ``<=`` in the lower compare) were each caught by at
least one range run. These copies are not kept in the project, and the
sign-off fault check does not plant them.
