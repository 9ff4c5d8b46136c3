Release 1.2 ECO: output range
=============================

1. Cause
--------

The chip's output writer frames the 8K luma for a 10-bit serial digital
interface, whose codes 0 to 3 and 1020 to 1023 carry timing references and
whose narrow-range sources stay within 64 to 940. The back-projection passes
overshoot at edges and reach both ends of the 10-bit range. Release 1.2 adds
the output bounds lo and hi at 0x00D and 0x00E (Meltwater-IBP interface,
section 4.2) and clamps every quad in the output stage (Meltwater-IBP
specification, section 4.5). The chip's floorplan already holds the
abstract of release 1.1, so the change is made as an ECO on the final
database of release 1.1 (specification, section 12).

2. Method
---------

The RTL, model, case and test enable changes are one patch,
``eco/release_1_2.patch``, which make applies to a copy of the sources
under ``build/eco1/src``. The copy is synthesized by the synthesis script
of release 1.1 (28,361 cells, 9,350 flip-flops, 322 clock gates). The cone
matcher ``flow/eco_cones.py`` finds the ends that changed and plans the
copy of their cones, and the stages ``5_4_eco_change``,
``5_5_eco_repair`` and ``6_finish`` apply it to the final database of
release 1.1 (``make eco-layout``).

The changed ends of the final plan are listed below.

===============================================  =========  =====
Ends                                             Kind       Count
===============================================  =========  =====
``u_output_stream.m_axis_tdata``, bits 9:0       changed    40
of each lane
``u_config.flags[5]`` (config_refused)           changed    1
``u_config.lower``, ``upper`` (shadows)          new        20
``u_config.snapshot_lower``, ``snapshot_upper``  new        20
``u_output_stream.lower``, ``upper``,            new        31
``lower_limit`` (active copy)
clock gates of the four groups                   new        4
===============================================  =========  =====

The first plans copied far more than the change needs, because synthesis
rebuilt the status read multiplexer of the configuration unit and the
matcher found none of its inner nets in release 1.1. The plans and what
each changed are listed below (runs cones-1 to cones-6; n/r marks a figure
that was not read).

==========  ================================================  ======  =======  ===================================
Run         RTL form                                          Copied  Removed  Finding
==========  ================================================  ======  =======  ===================================
cones-1     clamp inside the rounding, 12-bit threshold       1,138   679      948 cells feed the output data,
                                                                               about 520 the read multiplexer
cones-2     11-bit threshold on bits 11:1, bound reads last   1,153   726      bit 0 registers of pass 3 gone;
                                                                               read multiplexer still rebuilt
cones-3     read word of release 1.1 kept as a net            1,069   n/r      that net exists nowhere in 1.1
cones-4     next word of 1.1 kept, register without enable    1,240   30       64 output registers renamed
                                                                               (``$_DFF_P_`` for ``$_DFFE_PP_``)
cones-5     next word without hold kept, enable kept          569     136      one select and the enable
                                                                               multiplexer follow the 1.1 net
cones-6     next word with hold kept, names paired by stem    370     6        one select follows the 1.1 D net
==========  ================================================  ======  =======  ===================================

In the final form the output stream keeps release 1.1's next data word,
hold included, as a net of its own, and the range and the bound reads take
over from it in one select ahead of the data register. The matcher pairs a
register whose name differs only in the cell kind that synthesis appends,
so the 64 output registers keep their cells. Of the 370 planned cells, 71
are flip-flops, 4 are clock gates, 289 are logic and 6 are inverters on
matched nets of the opposite sense. The six removed cells (``_34116_`` to
``_34121_``: AO21, OA331, OR5, OR2, AO331 and INV) drove the old refused
flag term and the old enable of the output data; they are listed in
``build/eco1/flow/eco_removed.txt``.

The matcher takes a pair only when it is proved: signatures of 8,192
simulated patterns propose it, and equal structure, all input values of a
cut of up to 16 inputs, or a satisfiability check prove it. On the final
plan 1,452 pairs were proved and 233 disproved, none left open. It then
applies the plan to the old netlist and compares all 10,845 ends again, by
structure and with a second seed, and fails if any differs.

3. Layout
---------

The layout trials are listed below (runs eco-1 to eco-9), with the flow's
own figures at SS and FF on its extraction.

==========  =========================================  ==========  ==========  =========  =====================================
Run         Change                                     Setup       Setup       Hold, FF   Finding
                                                       placed      repaired
==========  =========================================  ==========  ==========  =========  =====================================
eco-1       plan of cones-5, cells at the mean of      -439.9      -181.8      +10.6      a gate of 31 flip-flops on a far net:
            placed neighbours                                                             335 ps slew, 377 ps clock arrival
eco-2       places settled with new cells, slew        -284.7      -284.7      +10.6      repair stopped at its area weighting
            repair
eco-3       start cells kept by name, full setup       -284.7      -213.1      +10.6      output select far from its register
            repair
eco-4       plan of cones-6                            -250.1      -196.0      +2.1       same
eco-5       cells driving a 1.1 D pin placed at it,    +1.1        +42.9       +10.6      met in the flow; sign-off failed on
            repair weighting raised                                                       patches, clock slew, a hold end
eco-6       taps on the free tree only, gates sized,   +3.7        (stopped)   n/a        syntax fault in the repair stage
            patches kept, names escaped
eco-7       hold repair to the margin, not only to 0   +3.7        +42.9       +12.4      863 cells added: the repair padded
                                                                                          ends that met the margin
eco-8       eco-6 with the hold repair of eco-5        +3.7        +42.9       +10.6      tap cells left PLACED
eco-9       the repair stage unlocks only what it      +3.7        +42.9       +10.6      final layout
            locked
==========  =========================================  ==========  ==========  =========  =====================================

The sign-off run of eco-5 (eco-sign-1) failed on five findings, each mended
in eco-6 to eco-8.

- Parasitics: 173 nets with a new pin had no parasitics to it. The stages
  wrote their database after extraction, which drops the router's patches,
  among them those that join the new pins. They now write it before.
- Hold in both modes: -16.6 ps at FF from a new flip-flop's scan output to
  a scan input of release 1.1. The gate of the 31 active copy flip-flops
  was an ICGx1 with 115 ps of clock slew at TT (limit 60 ps), which also
  failed the clock check. New gates are now sized by their flip-flops
  (ICGx8DC for 20 and 31, ICGx3 for 10).
- Frozen: the six removed cells were not excepted; they now are, by name.
- Power and IR: names of new cells lacked the escaped brackets of the
  netlist, so the parasitics did not match the layout's names.
- A gated net had been offered as a tap, which the equivalence check would
  not see in the functional mode. Taps now come from the free register
  tree alone, reached from the clock pin through buffers, without the SRAM
  branch.

A read of the change after release candidate 216d7da found one more fault.
The repair stage set every cell of release 1.1 that it found locked back
to PLACED, so the 2,259 tap and end cap cells, locked in release 1.1
(FIXED in its DEF), were written PLACED in the ECO DEF of eco-8. No check
failed on it, since their places did not change. In eco-9 the stage
unlocks only the cells it locked; the taps stay FIXED, and every place,
figure and view equals that of eco-8 (ECO DEF MD5 e2340a86 for 441fd764).

4. What the ECO changed
-----------------------

The figures of the final layout (eco-9) are listed below.

==========================================  =====================================
Figure                                      ECO layout
==========================================  =====================================
Cells of release 1.1 moved                  0
Cells of release 1.1 resized                0
Cells removed                               6 (fill aside)
Cells added, hold cells included            435
- from the plan                             370
- slew and load repair                      19
- setup and hold repair                     46, of which 6 hold buffers
Nets routed again                           735 (frozen check), 556 and 184 in the stages
Fill removed and inserted again             323,241 and 320,975
Scan chain lengths                          1,159, 1,170, 1,170, 1,180, 1,160, 1,191, 1,160, 1,160
==========================================  =====================================

The new flip-flops of each gate were linked into the chain of the nearest
flip-flop of release 1.1, ahead of it, as listed below.

==============================================  ===========  ============================================
Gate                                            Flip-flops   Inserted ahead of
==============================================  ===========  ============================================
``u_config.g_shadow_gate[11]`` (lo)             10           ``u_config.pointer[6]``
``u_config.g_shadow_gate[12]`` (hi)             10           ``u_config.snapshot_gains[97]``
``u_config.u_bounds_gate`` (snapshot)           20           ``u_config.snapshot_gains[254]``
``u_output_stream.u_range_gate`` (active copy)  31           ``g_pass[2].u_correction_pass.gains[216]``
==============================================  ===========  ============================================

The clock taps that the change stage chose, and the arrival of the flip-flops
behind each gate on the final layout, are listed below (``make
eco-tap-figures``). The registers of release 1.1 lie between 253.1 and
274.7 ps at SS (mean 267.5) and between 143.2 and 160.6 ps at FF (mean
154.2).

==============================================  ====================  ==================  ==================
Gate                                            Tree net              New flip-flops, SS  New flip-flops, FF
==============================================  ====================  ==================  ==================
all four gates                                  see below             266.6 to 273.4      152.4 to 156.7
``u_config.g_shadow_gate[11]``                  clknet_leaf_23_clk
``u_config.g_shadow_gate[12]``                  clknet_leaf_23_clk
``u_config.u_bounds_gate``                      clknet_leaf_30_clk
``u_output_stream.u_range_gate``                clknet_5_1__f_clk
==============================================  ====================  ==================  ==================

Every new flip-flop lies inside the spread of release 1.1 at both corners,
which the tap check requires. The check was seen to fail on a layout whose
change stage took the worst of the twelve candidate nets of each gate
(run tapbad-1): it reported 142 arrivals outside the spread, the first
328.9 ps at SS, 61.7 ps after the mean.

The output rounding stage's worst path at SS, from the stage share check,
is listed below before and after the ECO.

=======================  ==========================================  ==========  ======
Layout                   Worst path                                  Delay       Share
=======================  ==========================================  ==========  ======
Release 1.1, final       ``u_config.pointer[8]`` to the output data  774.7 ps    82.3%
ECO, placed              ``u_input_stream.advance[6]`` to the data   851.9 ps    90.5%
ECO, final               ``u_config.pointer[8]`` to the output data  810.5 ps    86.1%
=======================  ==========================================  ==========  ======

The path is the status read of release 1.1, which ends in the kept next
word; the select of the range adds 35.8 ps to it on the final layout. The
block's worst setup slack is the 1.1 path of the interpolator, unchanged.

The placement of the ECO layout, with the cells of the ECO drawn in red,
is ``doc/images/eco_1_2.png`` (``make eco-picture``). They lie in the
configuration unit in the middle of the logic band and at the output
stream by the east edge.

.. image:: ../doc/images/eco_1_2.png
   :width: 640

5. Cases changed
----------------

Only ``test=malformed`` of release 1.1 writes 0x00D (0x5A5 in its list of
refused addresses). The patched model was run over every case with writes
to 0x00D and 0x00E logged, and no other case writes either address. In the
patch the case checks 0x00F instead, and its files are written again from
the patched model (three lines differ). The eight other cases of release
1.1 are written again byte for byte. The new cases are ``test=range`` and
``test=range_short`` (specification, section 11).

6. Not checked, or open
-----------------------

- The matcher proves each pair it takes and the equivalence check proves
  the final netlist equal to the patched RTL, but the matcher's own choice
  of a root among equal nets is not timing-driven.
- The tap choice rests on placement estimates; the arrivals above are
  measured on the final extraction only.
- The ECO configuration's mutation run drew no mutant in the new logic
  that survived; the five survivors are those of release 1.1 (see the
  mutation record, Mutants 9).
