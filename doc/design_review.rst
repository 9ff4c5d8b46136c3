===========================
Meltwater-IBP design review
===========================

Before design work the plan of Meltwater-IBP was reviewed by reviewers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults they could show. A later
review of the plan added four cases, and the specification changes the plan in
five places, each with its own failing case. Section 4 holds the findings on
the power and area recovery of release 1.1, section 5 those on the output
range of release 1.2, section 6 those on the two-pass derivative of
release 1.3, section 7 those on the spare cells of release 1.4, section 8
those on the range flag of release 1.5 and section 9 those on the 1.2 GHz
grade of release 1.6. The results are kept below.

Severity is high where the block would not work or would miss a requirement,
and medium where the fault would cost rework. A cover is a testbench run,
named by its plusarg, or a flow run or check. A cover that does not exist yet
is marked as a listed miss and stays listed until it passes.

1 Review of the plan
====================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The input store held exactly rows t-1 to t-4. Row t rewrites word 10
       (columns 50 to 54) at about beat 55, but pass 3 needs x(t-4, 50) only
       at about beat 70, after the lookahead of the interpolator and two
       passes, and reads row t instead. The oldest index row fails the same
       way.
     - high
     - Each word is read once, at the first beat of its group, and its
       columns are carried in registers to their last reader. The word is
       rewritten one group later. The row store delays are in the cell
       budget.
     - test=workload
   * - R2
     - Clock gates enabled by the advance enable alone get no edge while
       ``s_axis_tready`` is low in reset. Valid bits and counters behind
       them stay unknown however long ``rst_n`` is held, and a reset in
       mid-traffic clears only the groups that happen to advance.
     - high
     - A gate's enable is the advance enable or the local reset.
     - four-state reset check (``make four-state``), test=reset
   * - R3
     - ``s_axis_tready`` as a register cleared by the same leaf as the input
       register is still 1 in the cycle in which the leaves are in reset, so
       a beat is accepted into logic that is being cleared.
     - high
     - ``s_axis_tready`` is cleared from the first register of the reset
       tree. The specification gives the cycle counts.
     - test=reset
   * - R4
     - With a programmable width, frame N ends with five rows of 976 in
       flight and frame N+1 has 968 columns. Its first five rows bring 40
       beats too few, pass 1 starts row 0 of N+1 eight beats late over
       rewritten words, and the latency changes. A frame of four rows also
       replaces the snapshot before pass 3 has loaded it.
     - high
     - The width is fixed at 976 by ``STRIPE_WIDTH``. The height and the
       stripe count are configured, and a height below ``PASSES`` + 3 is
       refused with a flag.
     - test=config, test=short, test=malformed
   * - R5
     - Stages advance only on pixel beats, so when the reader stops,
       (``PASSES`` + 2) x 976 + D quads stay inside and no run can check its
       last frame.
     - medium
     - Flush beats advance every stage and give no quad of their own. A
       flush is now made of whole rows (L3, C3).
     - every run ends with a flush, test=short
   * - R6
     - ``m_axis_tuser`` and ``m_axis_tlast``, packed with the datapath that
       is not reset, are unknown after a reset with no traffic.
     - medium
     - ``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` are reset.
     - four-state reset check (``make four-state``)
   * - R7
     - At 55% the core is about 222 x 148 um. Every 84 um SRAM crosses y 64
       to 84, so none may stand at x 78.8 to 98.8. Three pass pairs with
       8 um channels need 148.3 um east of the keep-out, where 123.2 um are
       left.
     - high
     - Facing pairs share 14 um channels, with three SRAMs west of the
       keep-out and five east, and pass 1 split across it. The x budget is a
       rule in the specification, section 8.2.
     - floorplan check (``make check-floorplan``), first placement run
       (run place-1)
   * - R8
     - Rows in an 8 um channel between macros are under 14 um long and get
       no taps from the stock tap step, and the plan had put 1,024 capture
       registers and the SRAM hold buffers there.
     - medium
     - The channels get taps placed by script or hold no rows. Capture
       registers and hold buffers are placed just south of the row.
     - ``signoff run --early`` on the placed design, in CI
   * - R9
     - The kit's model writes ``wd_in | mem[addr_in]``, so a word rewritten
       in place corrupts every later read in simulation.
     - high
     - ``mw_sram`` is simulated with the project's own model, which
       overwrites and drives X on read data that no read precedes.
     - every test run, gate-level simulation (listed miss)
   * - R10
     - The 55 ps derated hold of the 1,104 macro inputs exceeds a scan
       flip-flop's clock to output at FF by about 33 ps. That takes 3,300 to
       5,500 hold buffers against 8,000 cells budgeted for all scan, gating
       and repair.
     - medium
     - The SRAM clock pins are clocked earlier than their launching
       registers, and the budget line is raised to 11,000 cells.
     - first clock-tree run, its hold buffer count and SRAM clock arrival
       (listed miss)
   * - R11
     - With stored residual rows, two passes need 1,354 words against 1,280
       in five macros.
     - medium
     - If the first synthesis chooses two passes, no residual row is stored
       and each pass recomputes it (1,256 words). Three passes keep eight
       SRAMs.
     - first synthesis record (run syn-1), which kept three passes
   * - R12
     - Estimate word g is read at beat b and residual word w at beat b+1.
       The capture register holds g for one cycle only, and if that cycle
       is idle the advance-enabled stage loads w in its place.
     - medium
     - Every read stream has its own capture register, loaded by the
       delayed read strobe, and its columns are taken within the window of
       the specification, section 3.2.
     - test=idle, test=row_end

2 Later review of the plan
==========================

The cases of the later review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - The right edge of the frame lies inside the last stripe (frame column
       3839 is stripe column 967), where nothing replicates if the block
       replicates only at the ends of a stripe. Take vertically flat input
       with every frame column at 0 except column 3839 at 800, the reader's
       padding at 800, the reset taps and a gain of 0.5 in pass 1 only. The
       last output sample of each row is 838 with replication at the frame
       edge and 844 without it.
     - high
     - Column segments, with boundaries between stripe columns 7 and 8 in
       the first stripe and between 967 and 968 in the last.
     - test=edges
   * - L2
     - Reset left the configuration and status registers undefined, so a
       frame started after a reset ran with unknown geometry and taps, and a
       read returned unknown values.
     - high
     - Reset sets the shadow, snapshot and active copies to their reset
       values and clears the flags and the frame count. Configuration must
       be sent again after a reset.
     - test=reset, which reads the reset values in the first cycle after
       each reset
   * - L3
     - With D = 50 the prescribed flush of (``PASSES`` + 2) x 976 + D = 4,930
       beats ends after column 49 of the sixth flush row, so the next start
       of frame falls at column 50 and its frame is misaligned.
     - high
     - A flush is ``PASSES`` + 3 whole rows. A start of frame is legal after
       any whole number of flush rows, and one in mid-row sets
       start_misplaced.
     - test=short, test=malformed
   * - L4
     - 976 = 195 x 5 + 1, so the last word of each row held column 975
       alone. Its read and the read of word 0 of the next row fell on
       consecutive beats of one macro, against the two-beat rule of R12, and
       an idle cycle after the first read lost its word.
     - high
     - Column 975 is held in registers, every word is read at the first beat
       of its group, and every read stream has its own capture register.
     - test=row_end, with idle cycles at each of the last six beats of a row

3 Changes made by the specification
===================================

The specification changes the plan in the places listed below. Each change
was reviewed like the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - With the noise estimator at row t-2, the index rows t-3 to t-5 were
       stored, 25 indices to a word and 40 words to a row. They filled all
       120 spare words of SRAMs 0 and 1. Word 0 of row t-2 is complete at
       about column 25, while pass 3 reads row t-5 from that slot until
       about D beats later, so the new word had no slot and needed a delay
       of its own.
     - medium
     - The noise estimator handles row t-3, so pass 1 takes its index
       directly and only rows t-4 and t-5 are stored, ten columns of both
       rows to a word. The words cascade like the input rows.
     - test=workload, test=edges
   * - C2
     - With a 196th word for column 975, the last group of a row lasts one
       beat. The rewrite of word 194, due at the second beat of the group
       after it, then falls on column 0 of the next row, where the same
       single-port macro reads word 0.
     - high
     - Column 975 of every stored row is held in registers, so the words
       cover columns 0 to 974 exactly (L4).
     - test=row_end, test=edges
   * - C3
     - A flush beat gave no quad of its own, so a frame row with one flush
       beat in it gave 975 quads, and the writer placed every later quad of
       the frame one position early.
     - high
     - The column-0 beat sets the kind of a row. A frame row gives 976
       quads whatever its beats, with sample 0 and mixed_row for a flush
       beat. A flush row gives none and is its own neighbour above and
       below. A flush is whole rows (L3).
     - test=malformed, test=short
   * - C4
     - Frame column 0 is stripe column 8 of the first stripe, so its tap at
       c-1 reaches into the reader's padding. With a flat frame at 500,
       padding at 0 and the reset taps and gains, the first two output
       samples of each row are 484 and 524 instead of 500. L1 gives the
       right edge.
     - high
     - Taps are clamped into the column segment of the centre column, with
       frame edges as segment boundaries (specification, section 5).
     - test=edges
   * - C5
     - After a reset a packet that begins with a write and no set-pointer
       command lands at whatever address the pointer held, and flags from
       before the reset survive it, so a host cannot tell whether an error
       came after the reset.
     - medium
     - Reset values for all configuration (L2), and the pointer, the flags
       and the frame count cleared.
     - test=reset, test=malformed

4 Review of the power and area recovery
=======================================

Release 1.1 gates the clocks of the register groups, clocks the SRAMs ahead
of the registers and cuts the hold buffers. The findings on that change are
listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R13
     - A word is read in cycle n and cycle n+1 carries an idle or
       configuration beat. With the capture registers behind a gate enabled
       by advance and the word's phase, no clock edge comes while the
       macro's data is valid, and at n+2 the register loads a stale word,
       which the read-modify-write carries into later rows.
     - high
     - The capture registers have gates of their own, enabled by the read
       strobe delayed one cycle, which stays on the free clock. Only the
       write staging uses advance and the slot.
     - test=read_stall, with an idle item or a configuration beat after
       every beat, so after every read of every store; it fails on an RTL
       whose capture registers wait for advance
   * - R14
     - The worst SRAM input hold slack without buffers (-44.7 ps at FF)
       already holds the macro's derated hold and the 8 ps uncertainty.
       Adding them again gave a lead of 107.7 ps at FF and about 209 ps at
       SS, beyond the setup room of the register to SRAM input class.
     - high
     - The lead at FF is the negated worst slack plus the hold margin
       (57 ps), scaled by the measured corner ratio at SS (110 ps), with a
       window at both corners (specification, section 9.1).
     - the clock figures check, which fails outside the window; the class
       report's SRAM input hold and setup with and without hold cells
   * - R15
     - Release 1.0 repaired every end to 12 ps above the uncertainty and
       signed off at +8.6 ps, a loss of 3.4 ps at its worst end. With a
       1.6 ps margin that end signs off at -1.8 ps, and the gates add
       unshared clock path under the 5% derate.
     - high
     - The margin stays at 12 ps. Scan input buffers are cut by ordering
       the chains on shared clock nets after the tree, not by the margin.
       The hold cell target is 2,000 with a budget per class
       (specification, section 9.2).
     - the loss from repair target to the final layout over every end near
       the limit, and the buffer counts per class (recovery record)
   * - R16
     - A read request is a configuration beat, which does not advance the
       pipeline, so its status beat leaves in a cycle without an advance.
       With the output data behind an advance gate and the sideband on the
       free clock, the beat is announced but carries the last quad.
     - medium
     - The output stream's data and sideband registers stay on the free
       clock.
     - test=config and test=malformed, which compare every status beat,
       and test=read_stall, with 2,929 status beats
   * - R17
     - The row-store write delays ran Q to AO32 to D on one tree. With a
       gate for each stage, every link becomes a bare Q to D wire between
       two gated branches, the structure that left scan links at -12.5 ps
       and took 1,638 buffers.
     - medium
     - Delay lines are grouped by slice of bits, so that consecutive stages
       of a bit share a gate, and the D pin class has its own line in the
       hold cell budget.
     - the class report's D pin hold without hold cells and its cell count

5 Review of the output range change
===================================

Release 1.2 adds the output bounds lo and hi, clamps every quad in the output
stage and is built as an ECO on the final layout of release 1.1. The findings
on that change are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R18
     - A lower threshold 4 lo - 2 held in 12 bits wraps to 4094 at lo = 0,
       the reset value, so after a reset every sample whose estimate is
       below 4094 leaves as 0 instead of the output of release 1.1.
     - high
     - The threshold is held at 0 for lo = 0 when the active copy loads,
       and the comparison runs on bits 11:1 of the estimate against
       2 lo - 1 (specification, section 4.5).
     - every case of release 1.1 on the patched RTL with the reset bounds,
       and test=range, with lo of 0 and 1 on estimates of 0 to 6 quarters
   * - R19
     - The final database of release 1.1 is filled, so the cells of the ECO
       find no free site. The repair names its buffers as it adds them, so
       the frozen check cannot list them ahead among the cells it excepts.
     - medium
     - Fill is removed before placement and inserted again after the repair.
       Every added cell, repair buffers included, carries the instance prefix
       ``eco1_``. The frozen check excepts the prefix and the removed cells
       by name; it leaves fill out, so fill needs no entry.
     - the frozen check of the ECO's sign-off configuration, with 0 cells of
       release 1.1 moved, and the removed cells listed in the ECO record
   * - R20
     - A gate of release 1.2 hung on a leaf net of about 44 sinks launches
       the active bounds about 45 ps late at SS. The output rounding stage
       with the clamp has 108.5 ps to spare above the setup target, and the
       select and its decode take about 55 ps of them, which leaves about
       8.5 ps.
     - medium
     - Each new gate taps the tree at the net whose arrival puts its
       flip-flops inside the register spread, as near the mean as the nets
       allow, at SS and at FF (specification, section 9.3).
     - the clock figures of the new flip-flops against the register mean in
       the ECO record (the ECO's tap check fails when a new flip-flop lies
       outside the spread), and the worst path of the output rounding stage
       in the stage share check of the ECO layout
   * - R21
     - test=malformed of release 1.1 writes 0x00D and expects
       config_refused and a read of 0. The patched RTL accepts the write, so
       the case fails on a correct block.
     - medium
     - The patch carries the case. Its check of a refused address moves to
       0x00F, and its expectation is generated again from the patched model.
     - the write to 0x00F in test=range, and the list of changed cases in
       the ECO record

6 Review of the two-pass derivative
===================================

Release 1.3 adds a derivative with two passes and five SRAMs (specification,
section 13). The findings on its plan are listed below with the test or run
that covers each. R22 to R24 were found on the plan, R25 to R27 by the
specification's own derivation of the memory map and the access schedule,
and R28 by the RTL's check of that derivation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R22
     - With the noise estimator producing the index of row t-2, pass 1 (row
       t-3) and pass 2 (row t-4) would each need a stored index row, and the
       map holds one. The pass without its row would take a neighbouring
       row's gains, and every quad whose two rows' indices differ would
       miscompare.
     - high
     - The estimator produces the index of row t-3 from input rows t-4 to
       t-2, so pass 1 takes it live and the one stored row serves pass 2
       (specification, section 13.5).
     - a derivative case whose noise level changes from row to row,
       compared bit for bit with the model at two passes
   * - R23
     - The five-SRAM map in the shared RTL needs a generate condition around
       the SRAM instances, which renames them even at three passes. The
       release 1.2 ECO matches instance names of the rebuilt 1.1 layout and
       its patch was written against the 1.1 files, so an edited top or
       store could stop the patch applying or break the ECO's matching, and
       a testbench edit would change the bench of both released
       configurations.
     - medium
     - The released RTL, testbench, cases, flow scripts and settings stay as
       they are. The derivative's changes are a patch that make applies to a
       copy of the release 1.2 sources, and its layout settings and pin
       placement are files of its own (specification, section 13.1).
     - the final DEFs of releases 1.1 and 1.2 rebuilt by ``make signoff``
       equal to their release records, and the locked testbench unchanged
   * - R24
     - The plan's outline took 4,100 um\ :sup:`2` of cells. The plan's own
       ratio gives about 5,790 um\ :sup:`2` for 43,000 cells, at which the
       planned core would start at 62.6% instead of 55%.
     - low
     - The estimate is about 5,700 um\ :sup:`2`, and the floorplan step
       derives the outline from the derivative's first synthesis in any case
       (specification, section 13.10).
     - the outline and utilization printed by the floorplan step for the
       derivative's first synthesis, recorded with its RTL freeze
   * - R25
     - The split stream with the phases of the release's pass stores (read
       in phase 4, write in phase 1) meets the store of pass 1 on SRAMs 2
       and 3 in every group, because both passes have the same phase in the
       middle of a row.
     - high
     - The split stream reads in phase 2 and writes in phase 0. A register
       holds slots 3 and 4 of the current word from the read, and slot 4 is
       written straight from the quad input (specification, section 13.3).
     - the SRAM order check on every derivative run, with a planted fault at
       a boundary of the split stream, and the case with stalls and idle
       cycles in the boundary groups
   * - R26
     - At the end of a row the phase offsets between the stores change by
       one, because a row of 976 columns is one column longer than a multiple
       of five. A split stream word of SRAM 2 or 3 near the row end would
       then meet pass 1, and the read of word 0 could meet the input store
       on SRAM 0.
     - medium
     - The words near both ends of the row lie in SRAMs 0 and 4. The read
       of word 0 falls at pass 2 column 972, input phase 3, and word 194 is
       written at column 0, after SRAM 4's own read at column 975, with
       column 974 held in a register (specification, section 13.3).
     - the SRAM order check and the bench runs that cross every row end
   * - R27
     - The plan kept the index row in 40 words of 25 columns, whose
       boundaries fall every five groups.
     - low
     - The index row is kept in twenty-column words (49 words, four
       groups each), which fit SRAM 1 with its input rows (244 of 256
       words) and whose boundaries fall on the group counter's bits
       (specification, section 13.2).
     - the case with the noise level changing from row to row, and the SRAM
       order check
   * - R28
     - The first derivation of the schedule took the input store's column
       as pass 2's take column plus 11. The stage counters start at column
       975 less their distance from the input while the input counter
       starts at 0, so the offset is 12. With the split stream reading in
       phase 3 and writing in phase 2, its reads then met the input store's
       reads on SRAM 0.
     - high
     - The schedule was derived again with the offset of 12, which gives the
       phases of R25, and the specification's tables were written from it
       (specification, section 13.3).
     - the derivative's bench runs, which failed on the first schedule,
       and the SRAM order check on every run

7 Review of the spare-cell revision
===================================

Release 1.4 places spare cells on the final layout of release 1.2, for
later changes made in metal only (specification, section 14). The findings
on that change are listed below with the test or run that covers each. R29
to R31 were found on the plan, R32 in the layout's own reading of release
1.2 and R33 in the first spare runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R29
     - A later change makes a spare flip-flop a register bit and links it
       into a scan chain by wiring, from the Q of a chain flip-flop to the
       spare's SI and from the spare's Q to the next SI. The spare is
       clocked by its own gate, so both links cross clock branches, the
       case of R17 that left scan links at -12.5 ps at FF without hold
       cells. A metal-only change cannot add a hold cell, and the group's
       buffer and inverters are needed for drive and polarity.
     - medium
     - Every group holds two tied delay cells, the ``BUFx2`` of the hold
       repair, which makes 17 cells a group (specification, section
       14.2).
     - the spare cells by kind in the revision's record, and the floorplan
       check's group item, which fails on a group with a cell deleted
   * - R30
     - A spare gate taps a tree net above some leaf buffers, whose leaves
       then arrive a few ps later. A hold end of release 1.2 captured on
       that branch holds about 10 ps at FF and can fall below the margin.
       A repair that resizes a cell of release 1.2 changes a kept cell,
       while the revision keeps the base of release 1.2 as it was.
     - medium
     - The tap is scored on the hold and setup of the existing ends on the
       tapped net as well as on the spare flip-flops. Repair adds only
       buffers or delay cells named ``spare_fix_*``, at most 100 and only
       where no better tap serves, and no cell of release 1.2 is moved,
       resized or removed (specification, sections 14.4 and 14.6).
     - the tap figures check, with the hold of every tapped net's ends
       before and after; the frozen check of ``meltwater_spares`` with 0
       cells moved and resized (run spare-3); hold at FF in both modes at
       sign-off (run spare-2)
   * - R31
     - The plan's group table summed to 15 cells, not about 12, so 33
       groups gave about 500 cells, not 400. Groups in the five pin
       channels would add about 20 groups, 2.5% of the cells in all, and a
       group at the top of a channel has no leaf near it, so its tap runs
       about 70 um around the keep-out's blockage and adds about 14 fF to a
       tree net.
     - low
     - 17 cells a group with R29, groups only where release 1.2 places
       logic, 1% to 2.5% of the cells, and the distance measured from
       placed logic cells (specification, section 14.3).
     - the floorplan check's distance item, which fails with a group
       deleted, and the spare count in the revision's record
   * - R32
     - The plan put groups in the logic band alone and expected the column
       above the keep-out to hold no logic. Release 1.2 places about 3,200
       logic cells there, between SRAMs 2 and 3, above and beside the
       keep-out (3,170 in rows 3 to 6 of grid columns 3 to 5). With the 33
       groups of the band alone, those cells lie up to about 100 um from a
       group, against the limit of 22 um.
     - medium
     - A grid point is used wherever its grid cell holds logic of release
       1.2. That gives 45 groups and 765 cells, 2.30% of the 33,218 cells
       of release 1.2, still within 1% to 2.5%, and the points over the
       SRAMs and the keep-out move into the column's rows (specification,
       section 14.3).
     - the floorplan check's distance item on the final layout (20.6 um),
       and its group item (45 groups complete)
   * - R33
     - The first spare runs chose the taps on placement estimates with no
       term for the wire to the net. The estimate prices the new wire low,
       and a tap chosen that way added up to 11 fF of wire to a leaf net. On clknet_leaf_91_clk, 8 fF of new wire moved the clock of the registers below that net, u_config.gains[422] among them, by 10.6 ps at SS (274.7 to 285.3 ps). With the wire
       term, two hold ends on input ports still fell to 8.5 ps at FF on
       the routed layout, under the margin of 10 ps. Their capture clock
       lies under ``clknet_leaf_17_clk``, which the gates of c00r0 and
       c01r0 tap, and came 4.4 ps later. The port budget's reference
       register also changed, which moved the input launch 3.7 ps
       earlier.
     - medium
     - The tap score counts 3 per um from the gate to the net's nearest
       sink and 30 for each spare gate already on the net (specification,
       section 14.4). The two ends are repaired with
       ``spare_fix_hold6868`` and ``spare_fix_hold6869``.
     - the tap figures check and the repair cells in the revision's
       record; a search for a better tap of those gates on the routed
       layout (listed miss)

8 Review of the range flag
==========================

Release 1.5 adds flag 6 (``range_clamped``) as a change of the metal and
via layers of release 1.4, made with its spare cells (specification,
section 15). The findings on that change are listed below with the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R34
     - The upper comparison runs on bits 11:1 of the estimate against
       2 hi + 1, which is 2047 at hi = 1023, the reset value. Estimates 4094
       and 4095 reach it, while they saturate to 1023 and leave unchanged.
       A flag set from the comparison alone would be set by every saturated
       sample at the reset bounds, where flag 6 must stay 0.
     - high
     - The set takes the upper comparison only where the decode of
       hi = 1023 from the output stage's active bounds is low
       (specification, section 15.1).
     - test=range, with spikes that give estimates 4094 and 4095 at the
       reset bounds and then at hi = 1022, every status beat compared
   * - R35
     - With pending bits that load on an advance alone, a clear or a reset
       right after a clamped quad leaves its set in the pending bit. The
       next advance moves it into the held flag, and flag 6 returns with
       no clamped quad after the clear or the reset.
     - high
     - The pending bits load on every advance, clear and reset, with the
       set qualified by advance as their data, so a load outside an advance
       empties them.
     - test=range, with a clear in an input gap right after a clamped
       quad, and test=range_short, with resets in such a gap, each with
       reads before and after the next quad
   * - R36
     - The plan qualified the set with ``m_axis_tvalid``. In the cycle of a
       quad's compares that marks the beat before it, so a clamped quad
       right after an idle cycle set nothing, and the estimates of a flush
       row, 0 and under lo, could set the flag. The plan also tapped nets
       that have no name in the RTL, so nothing tied the wiring to the
       patched RTL.
     - medium
     - The set is qualified with ``advance[6]`` and ``row[FRAME_ROW]``. The
       plan traces every tapped net from named registers and ports of the
       release 1.4 netlist and checks its logic by simulation before the
       layout stage (specification, section 15.2).
     - test=range, with a clamped quad right after an idle cycle and flush
       rows whose estimates lie under lo, and the sign-off equivalence
       check of the final netlist
   * - R37
     - Status bit 38 is 0 in every status beat of release 1.4, so it has
       no status cone for the flag to enter. A spare OR gate in front of
       the output registers would lengthen the quad paths of the output
       rounding stage, which uses 810.5 ps of the period and keeps 92.3 ps
       at SS in lane 0.
     - medium
     - The pins of the hold terms of bits 38 and 6 are moved, so that the
       flag enters in cycles without an advance and the quad data paths
       keep their gates (specification, section 15.3).
     - the moved pins in the change's record, and the quad ends' setup
       slack before and after the change (lane 2 from 243.8 to 241.7 ps,
       the others within 0.8 ps)
   * - R38
     - Linking the used flip-flops into the chains breaks the chain record
       of release 1.2 that the floorplan check and the scan shift keep,
       and a used flip-flop left off the chains is a register that full
       scan cannot reach.
     - low
     - Release 1.5 has its own chain record, written by the change stage,
       and its own scan shift run. Every used flip-flop is linked into a
       chain.
     - the floorplan check's chain items with the record of release 1.5,
       and the scan shift simulation of the release 1.5 final netlist

9 Review of the 1.2 GHz grade
=============================

Release 1.6 lays out the function of release 1.5 anew with ``clk`` at
833 ps (specification, section 16). The findings on the grade are listed
below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R39
     - The SRAM clock lead has nothing to give back. It is set by hold at
       FF, where the macro's derated hold, the uncertainty, the derates on
       the unshared branches and the repair margin do not shrink with the
       period, and pins at -31 to -43 ps against the register mean at FF
       took 1,201 hold cells (flow-2). The register to SRAM input class kept
       +105.8 ps at 941 ps in release 1.5, so with the lead unchanged the
       same paths would keep about -2 ps at 833 ps, and the write path
       would have no margin.
     - high
     - The window of releases 1.1 to 1.5 stays at both corners, and the
       class gets its margin from its own paths. Synthesis and repair at
       833 ps shorten them, and the write-data select register of each
       store, 240 loads, is copied per SRAM, 120 loads each. The class has
       a figure of its own at 833 ps (specification, sections 16.5 and
       16.8).
     - ``make grade-sram-inputs`` on the final layout, with +74.4 ps for
       the class and +117.7 ps for the write data at SS (run g16-write),
       the clock figures check with the SRAM window, and runs eq-rtl-1 and
       eq-rtl-2 for the copied selects
   * - R40
     - Release 1.4 placed its spares into a finished layout, tapped leaf
       nets of the register tree after routing and repaired what the new
       wire broke (R30, R33), on a layout that kept over 40 ps of setup
       at SS. The grade closes at about +21 to +25 ps of setup at SS and
       +10 to +11 ps of hold at FF, so spares added after its layout had
       no room to follow, and a grade without spares could take no
       metal-only change.
     - medium
     - The grade's hooks place the groups of release 1.4 as locked cells
       before global placement, in every grid cell with at least 5% free
       row area. Their gates are sinks of the tree that the tree stage
       builds, their flip-flops stand as placeholders until the chains are
       final, and their ties are kept from tie repair. The spare cells
       count in the cell area and the SLVT share (specification, section
       16.7).
     - the floorplan check's spare items on the final layout, with 45
       complete groups and 20.5 um to the nearest group (run g16-write),
       the cell area of 6,133.95 um\ :sup:`2` with the spares (run
       so-grade-2), and the first spare placement with 39 groups at
       30.8 um (run gspare-1)
