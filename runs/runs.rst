Runs
====

Every run that decided something is listed below, with its record. Slack is
setup slack at SS in the functional mode, with the constraints' 5% derates
and 30 ps uncertainty; before the clock tree the clocks are ideal. Hold,
overflow and DRC are not measured before routing.

==========  =======  ==================  =========  ==========  =====  ========  =====  ==============  ============
Run         Commit   Stage reached       WNS (ps)   TNS (ps)    Hold   Overflow  DRC    Cells           Record
==========  =======  ==================  =========  ==========  =====  ========  =====  ==============  ============
syn-1       5948b53  synthesis           -22        -156        n/a    n/a       n/a    39,888          syn1_first_count
syn-2..4    local    synthesis           -118..-25  n/a         n/a    n/a       n/a    40,359..39,113  syn2_balance
syn-5       686991f  synthesis           -25 (+26)  -201        n/a    n/a       n/a    39,121          syn2_balance
place-1     82f1da8  detailed placement  +38.2      0           n/a    n/a       n/a    41,660 placed   place1
mutants-1   92b9617  mutation check      n/a        n/a         n/a    n/a       n/a    n/a             mutants
mutants-2   d6d4c18  mutation check      n/a        n/a         n/a    n/a       n/a    n/a             mutants
mutants-3   84e0907  mutation check      n/a        n/a         n/a    n/a       n/a    n/a             mutants
place-2     64ded4d  detailed placement  +47.6      0           n/a    n/a       n/a    42,126 placed   place2
route-1     ea68230  GDS, sign-off part  +72.1      0           +5.4   0         0      47,262 routed   route1
signoff-1   ea68230  whole sign-off      +72.1      0           +5.4   0         0      47,262 routed   signoff1
signoff-2   379029d  whole sign-off      +72.1      0           +5.4   0         0      47,262 routed   signoff1
cts-1A      49e7ef0  global route        +25.9      0           +1.8   0         n/a    place-1 + tree  cts_trial1
cts-1B      49e7ef0  global route        +16.2      0           -6.3   0         n/a    place-1 + tree  cts_trial1
signoff-3   a2819b9  whole sign-off      +72.1      0           +5.4   0         0      47,262 routed   signoff2
own-1       a2819b9  own cell checks     n/a        n/a         n/a    n/a       n/a    47,262 routed   own_checks
route-2     ac84533  GDS, ECO            +37.8      0           +10.2  0         0      46,922 routed   route2
signoff-4   8a35d1e  whole sign-off      +45.5      0           +10.4  0         0      46,922 routed   signoff2
route-3     a47e2d9  GDS, ECO            +42.1      0           +10.2  0         0      47,829 routed   route2
signoff-5   0352c05  whole sign-off      +48.4      0           +8.6   0         0      47,829 routed   signoff2
ci-3        0352c05  test command        +42.1      0           +10.2  0         0      47,829 routed   signoff2
signoff-6   0b94f26  whole sign-off      +48.4      0           +8.6   0         0      47,829 routed   signoff2
ci-4        057a094  test command        +42.1      0           +10.2  0         0      47,829 routed   signoff2
ci-5        3a55c0c  test command        +42.1      0           +10.2  0         0      47,829 routed   signoff2
share-1     3a71178  stage share, final  +42.1      0           +10.2  0         0      47,829 routed   stage_share
classes-1   f3b8d0f  path classes        +42.1      0           +10.2  0         0      47,829 routed   paths_by_class
signoff-7   f9dc173  whole sign-off      +48.4      0           +8.6   0         0      47,829 routed   signoff3
ci-6        4876b41  test command        +42.1      0           +10.2  0         0      47,829 routed   signoff3
seq95-1     9342f70  sequential check    n/a        n/a         n/a    n/a       n/a    pass 3 store    mutants
signoff-8   8bdc74d  whole sign-off      +48.4      0           +8.6   0         0      47,829 routed   signoff3
rel-0       8bdc74d  release bars        +48.4      0           +8.6   0         0      47,829 routed   signoff3
ci-7        8bdc74d  test command        +42.1      0           +10.2  0         0      47,829 routed   signoff3
proof95-1   e481beb  k-induction         n/a        n/a         n/a    n/a       n/a    pass 3 store    mutants
ci-8        df435a6  test command        +42.1      0           +10.2  0         0      47,829 routed   release_1_0
signoff-9   df435a6  whole sign-off      +48.4      0           +8.6   0         0      47,829 routed   release_1_0
rel-1       df435a6  release bars        +48.4      0           +8.6   0         0      47,829 routed   release_1_0
ci-9        1c0db73  test command        +42.1      0           +10.2  0         0      47,829 routed   release_1_0
ci-10       21b0ad1  test command        +42.1      0           +10.2  0         0      47,829 routed   release_1_0
gate-1      local    GDS, ECO            +29.5      0           +10.2  n/a       0      see record      recovery_1_1
gate-2      local    GDS, ECO            +33.2      0           +10.2  n/a       0      see record      recovery_1_1
flow-1      local    GDS, ECO            +41.7      0           +10.3  1         0      see record      recovery_1_1
flow-2      local    GDS, ECO            +42.2      0           +10.5  0         0      see record      recovery_1_1
flow-3      local    GDS, ECO            +25.6      0           +10.2  0         0      see record      recovery_1_1
flow-4      local    GDS, ECO            +26.2      0           +10.7  0         0      see record      recovery_1_1
flow-5      local    GDS, ECO            +29.9      0           +10.5  0         0      see record      recovery_1_1
flow-6      local    GDS, ECO            +32.9      0           +11.0  0         0      see record      recovery_1_1
flow-7      local    GDS, ECO            +25.4      0           +10.2  0         0      see record      recovery_1_1
flow-8      local    GDS, ECO            +29.2      0           +11.0  0         0      see record      recovery_1_1
flow-9      local    GDS, ECO            +44.9      0           +11.0  0         0      see record      recovery_1_1
flow-10     local    GDS, ECO            +31.3      0           +10.6  n/a       0      see record      recovery_1_1
flow-11     b10a1db  GDS, ECO            +42.9      0           +10.6  1         0      32,789 routed   recovery_1_1
signoff-10  b10a1db  whole sign-off      +48.7      0           +10.5  1         0      32,789 routed   recovery_1_1
signoff-11  ed3abb0  whole sign-off      +48.7      0           +10.5  1         0      32,789 routed   release_1_1
signoff-12  3498300  whole sign-off      +48.7      0           +10.5  1         0      32,789 routed   release_1_1
rel-2       3498300  release bars        +48.7      0           +10.5  1         0      32,789 routed   release_1_1
ci-11       3498300  test command        +42.9      0           +10.6  1         0      32,789 routed   release_1_1
ci-12       dafa4f5  test command        +42.9      0           +10.6  1         0      32,789 routed   release_1_1
ci-13       e494e40  test command        +42.9      0           +10.6  1         0      32,789 routed   release_1_1
ci-14       1b92c07  test command        +42.9      0           +10.6  1         0      32,789 routed   release_1_1
cones-1..6  local    ECO cone plan       n/a        n/a         n/a    n/a       n/a    1,138..370 new  eco_1_2
eco-1       local    ECO layout, GDS     -181.8     n/r         +10.6  n/r       n/r    see record      eco_1_2
eco-2       local    ECO layout, GDS     -284.7     n/r         +10.6  n/r       n/r    see record      eco_1_2
eco-3       local    ECO layout, GDS     -213.1     -3,426.8    +10.6  n/r       n/r    see record      eco_1_2
eco-4       local    ECO layout, GDS     -196.0     n/r         +2.1   n/r       n/r    see record      eco_1_2
eco-5       e046bd9  ECO layout, GDS     +42.9      0           +10.6  n/r       n/r    33,228 routed   eco_1_2
eco-sign-1  local    whole sign-off      +48.7      0           -16.6  n/r       n/r    33,228 routed   eco_1_2
eco-6       local    ECO change stage    +3.7 (pl)  0           -2.2   n/r       n/a    see record      eco_1_2
eco-7       local    ECO layout, GDS     +42.9      0           +12.4  n/r       n/r    see record      eco_1_2
eco-8       b1d5a0e  ECO layout, GDS     +42.9      0           +10.6  n/r       0      33,218 routed   eco_1_2
eco-sign-2  b1d5a0e  sign-off part       +48.7      0           +10.5  n/r       n/a    33,218 routed   eco_1_2
tapbad-1    local    tap check fault     n/a        n/a         n/a    n/a       n/a    eco-8 + taps    eco_1_2
proof12-*   c7b11b9  k-induction, cone   n/a        n/a         n/a    n/a       n/a    RTL pair        mutants
signoff-13  d96caf5  whole sign-off      +48.7      0           +10.5  n/r       0      33,218 routed   eco_1_2
signoff-14  216d7da  whole sign-off      +48.7      0           +10.5  n/r       0      33,218 routed   release_1_2
rel-3       216d7da  release bars        +48.7      0           +10.5  n/r       0      33,218 routed   release_1_2
ci-15       216d7da  test command        +42.9      0           +10.6  n/r       0      33,218 routed   release_1_2
ci-16       fd99799  test command        +42.9      0           +10.6  n/r       0      33,218 routed   release_1_2
eco-9       1bb7b78  ECO layout, GDS     +42.9      0           +10.6  n/r       0      33,218 routed   eco_1_2
signoff-15  c864b1a  whole sign-off      +48.7      0           +10.5  n/r       0      33,218 routed   release_1_2
rel-4       c864b1a  release bars        +48.7      0           +10.5  n/r       0      33,218 routed   release_1_2
ci-17       c864b1a  test command        +42.9      0           +10.6  n/r       0      33,218 routed   release_1_2
tp-1        957389c  GDS, sign-off       +51.1      0           +10.9  n/r       0      24,266 routed   two_pass_1_3
tp-2        2809582  whole sign-off      +51.1      0           +10.9  n/r       0      24,266 routed   two_pass_1_3
tp-3        a3df240  whole sign-off      +51.1      0           +10.9  n/r       0      24,266 routed   two_pass_1_3
ci-18       7dd559d  test command        +42.9      0           +10.6  n/r       0      33,218 routed   two_pass_1_3
signoff-16  7dd559d  whole sign-off      +51.1      0           +10.9  n/r       0      24,266 routed   two_pass_1_3
tp-4        7d00116  whole sign-off      +51.1      0           +10.9  n/r       0      24,266 routed   two_pass_1_3
ci-19       0093c44  test command        +42.9      0           +10.6  n/r       0      33,218 routed   two_pass_1_3
signoff-17  0093c44  whole sign-off      +51.1      0           +10.9  n/r       0      24,266 routed   two_pass_1_3
ci-20       49462c6  test command        +42.9      0           +10.6  n/r       0      33,218 routed   two_pass_1_3
tp-5        c145cb1  whole sign-off      +51.1      0           +10.9  n/r       0      24,266 routed   two_pass_1_3
classes-2   5336c2f  path classes        +50.9      0           +10.9  n/r       0      24,266 routed   paths_by_class_two_pass
ci-21       79f3932  test command        +42.9      0           +10.6  n/r       0      33,218 routed   release_1_3
signoff-18  79f3932  whole sign-off      +51.1      0           +10.9  n/r       0      24,266 routed   release_1_3
rel-5       79f3932  release bars        +51.1      0           +10.9  n/r       0      24,266 routed   release_1_3
ci-22       c927ccd  test command        +42.9      0           +10.6  n/r       0      33,218 routed   release_1_3
ci-23       5f44183  test command        +42.9      0           +10.6  n/r       0      33,218 routed   release_1_3
trace-1     8ae883e  port path trace     n/a        n/a         n/a    n/a       n/a    24,266 routed   paths_by_class_two_pass
spare-1     cbd3677  GDS, spare stages   +42.9      0           +10.2  n/r       0      33,985 routed   spares_1_4
spare-2     cbd3677  whole sign-off      +48.7      0           +9.8   n/r       0      33,985 routed   spares_1_4
spare-3     cbd3677  frozen and goals    n/a        n/a         n/a    n/a       n/a    33,985 routed   spares_1_4
ci-24       4947c20  test command        +42.9      0           +10.2  n/r       0      33,985 routed   spares_1_4
signoff-19  eea8e8e  whole sign-off      +48.7      0           +9.8   n/r       0      33,985 routed   release_1_4
rel-6       eea8e8e  release bars        +48.7      0           +9.8   n/r       0      33,985 routed   release_1_4
make-1      eea8e8e  hand-off views      n/a        n/a         n/a    n/a       n/a    n/a             release_1_4
ci-25       e26cfd8  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_4
flag-1      20102f0  GDS, metal stage    +42.9      0           +10.2  n/r       0      33,985 routed   flag_1_5
front-1     20102f0  bench checks        n/a        n/a         n/a    n/a       n/a    n/a             flag_1_5
eq-1        20102f0  equivalence         n/a        n/a         n/a    n/a       n/a    33,985 routed   flag_1_5
eq-2        20102f0  sign-off equiv      n/a        n/a         n/a    n/a       n/a    33,985 routed   flag_1_5
so-eco2-1   20102f0  whole sign-off      +48.7      0           +9.8   n/r       0      33,985 routed   flag_1_5
checks-1    5e9350e  own checks          n/a        n/a         n/a    n/a       n/a    33,985 routed   flag_1_5
eq-3        02b2517  equivalence         n/a        n/a         n/a    n/a       n/a    33,985 routed   flag_1_5
so-eco2-2   e3e451d  whole sign-off      +48.7      0           +9.8   n/r       0      33,985 routed   flag_1_5
ci-26       f4d6918  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_5
pin-1       f4d6918  pin order file      n/a        n/a         n/a    n/a       n/a    n/a             release_1_5
signoff-20  f4d6918  whole sign-off      +48.7      0           +9.8   n/r       0      33,985 routed   release_1_5
rel-7       f4d6918  release bars        +48.7      0           +9.8   n/r       0      33,985 routed   release_1_5
make-2      f4d6918  hand-off views      n/a        n/a         n/a    n/a       n/a    n/a             release_1_5
ci-27       241e8fb  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_5
ci-28       aa680af  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_5
ci-29       98a46e7  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_5
gspare-1    8427e80  GDS, finish stage   +17.3      0           +10.9  n/r       0      34,534 routed   grade_1_6
so-grade-1  8427e80  whole sign-off      +20.7      0           +9.9   n/r       0      34,534 routed   grade_1_6
g16-syn941  c11a1f8  detailed placement  +9.8       0           n/a    n/a       n/a    31,374 placed   grade_1_6
g16-base    local    GDS, finish stage   +24.5      0           +10.9  n/r       0      34,304 routed   grade_1_6
g16-write   c11a1f8  GDS, finish stage   +20.9      0           +10.4  n/r       0      33,434 routed   grade_1_6
eq-rtl-1    c11a1f8  equivalence         n/a        n/a         n/a    n/a       n/a    RTL             grade_1_6
eq-rtl-2    local    equivalence         n/a        n/a         n/a    n/a       n/a    RTL             grade_1_6
so-grade-2  bad9dd5  whole sign-off      +24.5      0           +10.3  n/r       0      33,434 routed   grade_1_6
faults-1    cd8d59c  fault check         n/a        n/a         n/a    n/a       n/a    RTL             grade_1_6
base-power  local    power and slack     +29.3      0           +10.8  n/r       n/a    34,304 routed   grade_1_6
ci-30       cd8d59c  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_5
ci-31       9acfeb3  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_5
clk-15      9acfeb3  clock figures       n/a        n/a         n/a    n/a       n/a    33,985 routed   grade_1_6
signoff-21  9acfeb3  whole sign-off      +24.5      0           +10.3  n/r       0      33,434 routed   release_1_6
rel-8       9acfeb3  release bars        +24.5      0           +10.3  n/r       0      33,434 routed   release_1_6
make-3      9acfeb3  hand-off views      n/a        n/a         n/a    n/a       n/a    n/a             release_1_6
ci-32       5960571  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_6
ci-33       49e1a44  test command        +42.9      0           +10.2  n/r       0      33,985 routed   release_1_6
bench-r1    b92f75b  locked bench        n/a        n/a         n/a    n/a       n/a    RTL             release_1_7
derate-1    local    SRAM checks         n/a        n/a         n/a    n/a       n/a    1.1 routed      release_1_7
lay-1       587010d  GDS, six configs    +33.9      0           +10.7  n/r       0      see record      release_1_7
lay-2       4fe4220  GDS, six configs    +28.6      0           +10.9  n/r       0      see record      release_1_7
base-9      3754531  GDS, ECO            +42.9      0           +10.6  n/r       0      1.1 routed      release_1_7
var-sdc     local    GDS, ECO            +32.0      0           +10.3  n/r       0      1.1 routed      release_1_7
var-rtl     local    GDS, ECO            +5.6       0           +10.6  n/r       0      1.1 routed      release_1_7
m40         local    GDS, ECO            +59.0      0           +11.1  n/r       0      1.1 routed      release_1_7
p40         local    GDS, ECO            +31.9      0           +11.0  n/r       0      1.1 routed      release_1_7
mc          local    GDS, ECO            +61.5      0           +10.9  n/r       0      1.1 routed      release_1_7
tp          local    GDS, ECO            +56.7      0           +11.4  n/r       0      derivative      release_1_7
gr          local    GDS, ECO            +20.9      0           +10.2  n/r       0      grade           release_1_7
lay-3       c46fc8f  GDS, five configs   +61.5      0           +10.9  n/r       0      see record      release_1_7
lay-4       7c2cba7  GDS, six configs    +61.5      0           +10.9  n/r       0      see record      release_1_7
ro-1        local    reset output check  n/a        n/a         n/a    n/a       n/a    RTL             release_1_7
rst-1       7c2cba7  rst_n path slack    +240.3     n/a         +20.4  n/a       n/a    six routed      release_1_7
e2-probe    7c2cba7  1.5 new ends        +7.6       n/a         n/a    n/a       n/a    1.5 routed      release_1_7
signoff-22  3047878  whole sign-off      +25.4      0           +9.6   n/r       0      see record      release_1_7
ci-34       3047878  test command        +61.5      0           +10.9  n/r       0      33,060 routed   release_1_7
ci-35       30eb0d3  test command        +61.5      0           +10.9  n/r       0      33,060 routed   release_1_7
ci-36       f712f45  test command        +61.5      0           +10.9  n/r       0      33,060 routed   release_1_7
==========  =======  ==================  =========  ==========  =====  ========  =====  ==============  ============

For synthesis runs the first figure is the ideal-clock slack and the figure in
brackets the synthesis estimate of the layout. The clock tree trials (cts-1A
and cts-1B) ran in a scratch session outside the flow, on the database of
place-1; their hold figures are at FF. Placed cell counts leave out
the 2,259 taps and end caps and the eight SRAMs. Route figures are the
flow's own, on its single extraction; sign-off rows give the command's
figures, from its own extraction at each corner. Runs ci-3 to ci-10 are
the test command on a fresh clone with an empty home folder, as CI runs it.

The gate and flow runs judged the release 1.1 recovery on the gated RTL.
Their commit is given where the layout was committed; the others were
builds of the working tree between commits 92f0fe2 and b10a1db. Their
overflow counts the gcell edges still short of tracks after the global
route, which for route 3 was also one edge; n/a marks builds whose log was
not kept. Run signoff-10 ran on the build of flow-11 with the views
renewed but not yet committed, and failed only its record, whose figures
the release moved.
Run signoff-11 ran with ``--record`` on the build of flow-11 and wrote
the record that signoff-12, on a fresh clone of the release commit, left
unchanged. Runs ci-12 (306 s), ci-13 (292 s) and ci-14 (286 s) are the test
command on the commits after the tag, each with 23 of 23 steps passing.

The ECO runs judged release 1.2 (the ECO record). Their ECO rows give the
flow's own figures after the repair stage, with the rows of the first three
trials at SS after that repair; n/r marks a figure that was not read.
Run eco-6 stopped in the repair stage on a syntax fault, so its figures are
those of the change stage on placement estimates (pl). Runs eco-sign-1 and
eco-sign-2 are the sign-off command on the ECO configuration: the first,
on eco-5, failed on parasitics, hold, clock slew, the frozen list, power
and IR (hold there is its own figure at FF); the second ran slack, clocks,
parasitics, power, IR and frozen on eco-8 and passed them. Run signoff-13,
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of d96caf5,
passed 37 of 38 steps in 28 min 21 s; the ECO configuration failed only
its rebuilt check, because the committed Liberty and SDC were those of an
earlier ECO layout, and it wrote the ECO configuration's record rows.
Runs signoff-14, rel-3 and ci-15 checked release 1.2 on fresh clones of
216d7da: both configurations gave SIGNOFF PASS, the release bars of the
ECO configuration passed with nothing open, and the test command passed
32 of 32 steps. Their rows give the ECO layout's figures; the figures of
release 1.1 in signoff-14 equal those of signoff-12.
Run ci-16 is the test command on fd99799, the commit that records the
release runs: 32 of 32 steps in 12 min 42 s.
Run eco-9 is eco-8 with the tap and end cap cells kept FIXED by the
repair stage; places and figures are those of eco-8. Runs signoff-15
(39 of 39 steps, 2,342 s summed over the steps), rel-4 and ci-17 (32 of 32
steps in 785 s) checked it on fresh clones of c864b1a, where the tag
``v1.2`` now stands.

The tp runs are the first full pass of the two-pass derivative (its
record): tp-1 failed sign-off on its number of bench runs and on the
missing record, tp-2 on its planted faults, which found no case files in
sign-off's copies of the project, and tp-3 gave SIGNOFF PASS. All three ran
on one layout, and their figures are the sign-off command's. Run ci-18 is
the test command on a fresh clone of 7dd559d with an empty home folder: 39
of 39 steps in 13 min 55 s. Run signoff-16, ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of 7dd559d beside the project, passed 58 of 58 steps in 48 min
11 s with SIGNOFF PASS for all three configurations, left runs/signoff.csv
unchanged, and rebuilt the final DEFs of releases 1.1 and 1.2 byte for byte
(MD5 46232c52... and e2340a86...). Run tp-4 signed off the derivative again
after its shared SRAM port moved into a wrapper of its own: SIGNOFF PASS,
31 passed, with the same figures. Runs ci-19 (39 of 39 steps in 15 min
17 s) and signoff-17 (59 of 59 steps in 48 min 51 s, the three
configurations at SIGNOFF PASS, the release DEFs byte for byte again, the
derivative's DEF MD5 0d9e813d...) checked fresh clones of 0093c44.
Signoff-17 moved only the derivative's power figure in runs/signoff.csv,
from 36.55 to 36.54 mW, after the instance names of its SRAM ports
changed. Run ci-20 is the test command on a fresh clone of 49462c6, whose
derivative rules copy and patch their trees through one make function: 39
of 39 steps in 13 min 4 s.
Run tp-5 signed off the derivative with its locked limits holding the
frozen outline as a goal (die area at most 21,171 um2): SIGNOFF PASS, 31
passed, goals 3 of 3 with the die at 21,170 um2, in 6 min 59 s, with the
figures of tp-3. Run classes-2 timed the same layout by class on tp-5's
extraction, its slack 0.2 ps under sign-off's at the same endpoint.
Runs ci-21 (39 of 39 steps in 15 min 12 s), signoff-18 (59 of 59 steps in
48 min 46 s, the three configurations at SIGNOFF PASS, the final DEFs of
all three byte for byte as before) and rel-5 (the derivative's release
bars, SIGNOFF PASS with nothing open) checked fresh clones of 79f3932,
release 1.3. Their rows give the derivative's figures.

The test command builds the derivative through detailed placement only,
so the rows of ci-18 to ci-21 give the flow's own figures of the release
1.2 ECO layout, the last layout that it finishes, as read from the
finish stage's summary in each clone. The rows of ci-18 to ci-20 first
gave the derivative's final figures, which those runs did not build, and
were corrected with this release.
Run ci-22 is the test command on a fresh clone of c927ccd, where the tag
``v1.3`` stands: 39 of 39 steps in 13 min 37 s.
Run ci-23 is the test command on a fresh clone of 5f44183, after the
class report's D pin section moved to one path search (its report of the
derivative byte-identical): 39 of 39 steps in 14 min 5 s.
Run trace-1 traced the 26.7 ps between the class report's worst output
port path and sign-off's output item on the inputs of classes-2: the two
timers take the port budget's reference register on different sides of
the clock (runs/paths_by_class_two_pass.rst); the script was not changed.
Runs spare-1 to spare-3 are the first full pass of the spare revision of
release 1.4 (runs/spares_1_4.rst). Spare-2's only failure was an except
entry for fill in the frozen table, which matched no change; spare-3 ran
the frozen check and its goals after the entry was removed. The row of
spare-1 gives the finish stage's figures, with scan enable free.
Run ci-24 is the test command on a fresh clone of 4947c20, with the spare
stages to GDS, the floorplan check and its faults, the unconstrained-end
check and its fault and the tap figures: 45 of 45 steps in 21 min 52 s,
while a sign-off build ran beside it on the same cores.
Runs signoff-19 (73 of 73 steps in 73 min 29 s, the four configurations
at SIGNOFF PASS, the final DEFs of releases 1.1, 1.2 and 1.3 byte for byte
and the spare revision's as in spare-1), rel-6 (the spare revision's
release bars, SIGNOFF PASS with nothing open) and make-1 (``make`` alone,
10 min 33 s, every committed view equal to its build) checked fresh clones
of eea8e8e, release 1.4's code. Their rows give the spare revision's
figures.
Run ci-25 is the test command on a fresh clone of e26cfd8, release 1.4,
with an empty home folder and nothing else running: 45 of 45 steps in 22
min 11 s, of which the spare stages took 247 s and the floorplan faults
144 s.
Runs flag-1 to so-eco2-2 are the first full pass of the metal-only change
of release 1.5 (runs/flag_1_5.rst). Flag-1's row gives the finish stage's
figures; its floorplan check failed on the used spare cells until the
check took them as registers (checks-1). Eq-1 gave no answer with the
patched synthesis's stages as hints, and eq-3 proved the same netlist
equal without them. So-eco2-1 failed its gate-level bench because its
patched copy was extracted again while it ran; so-eco2-2, with nothing
else running in the tree, passed.
Runs ci-26 (49 of 49 steps in 24 min 40 s, beside a sign-off build),
pin-1 (``make pin-order`` in a clone with its tags deleted: the pin order
file unchanged), signoff-20 (91 of 91 steps in 84 min 12 s, the five
configurations at SIGNOFF PASS, the final DEFs of releases 1.1 to 1.4 byte
for byte and release 1.5's as in flag-1), rel-7 (release 1.5's release
bars) and make-2 (``make`` alone, 11 min 20 s, every committed view equal
to its build) checked fresh clones of f4d6918, release 1.5's code. The rows
of ci-26 and signoff-20 give the release 1.5 layout's figures.
Run ci-27 is the test command on a fresh clone of 241e8fb, release 1.5,
with an empty home folder and nothing else running: 49 of 49 steps in 21
min 42 s.
Run ci-28 is the test command on a fresh clone of aa680af, which adds to
the records and the tools notes after release 1.5: 49 of 49 steps in 22
min 32 s, alone on the machine.
Run ci-29 is the test command on a fresh clone of 98a46e7, which tidies
the tap plan script with its plan file byte-identical: 49 of 49 steps in
21 min 28 s, alone on the machine.

The g16 runs and their companions are the first full pass of the 1.2 GHz
grade of release 1.6 (runs/grade_1_6.rst). Gspare-1 is the first layout
of the grade, with the unpatched RTL and the first spare placement, whose
tie cells repair split and whose groups left a logic cell 30.8 um away;
so-grade-1 signed it off and failed only its rebuilt views and its
missing record. G16-syn941 placed the release 1.5 netlist of 941 ps at
833 ps, g16-base laid out the release 1.5 RTL synthesized at 833 ps with
the final spare placement (c11a1f8 with the grade's patch emptied), and
g16-write the grade's RTL (c11a1f8). Their rows give the finish stage's
figures. Eq-rtl-1 proved the grade's RTL equal to the release 1.5
netlist, and eq-rtl-2 found a planted fault unequal. So-grade-2, with
``--record``, failed only its faults, four of which were not seen to fail
because sign-off's copy of the project lacked the range cases; faults-1
caught all six after each named them. Base-power rebuilt g16-base in a
fresh clone, its final DEF equal to g16-base's, and gave its sign-off
slack and power. Run ci-30 is the test command on a fresh clone of
cd8d59c with an empty home folder, with other runs beside it: 49 of 49
steps in 22 min 32 s.
Run ci-31 is the test command on a fresh clone of 9acfeb3 with an empty
home folder, alone on the machine, after its sign-off runs moved beside
the steps: 53 of 53 steps in 16 min 33 s. Run clk-15 is ``make
eco2-clock-figures`` on the release 1.5 layout, for the SRAM clock pins
beside the grade's.
Runs signoff-21 (``make signoff SIGNOFF_FLAGS=--record``, 112 of 112
steps in 83 min 24 s, the six configurations at SIGNOFF PASS, the final
DEFs of releases 1.1 to 1.5 byte for byte and the grade's as in g16-write),
rel-8 (the grade's release bars, SIGNOFF PASS with nothing open) and
make-3 (``make`` alone, 7 min 52 s, every committed view equal to its
build) checked fresh clones of 9acfeb3, release 1.6's code. The rows of
signoff-21 and rel-8 give the grade's sign-off figures.
Run ci-32 is the test command on a fresh clone of 5960571, the release
commit, with an empty home folder and nothing else running: 53 of 53
steps in 13 min 32 s.
Run ci-33 is the test command on a fresh clone of 49e1a44, where two grade
rules share the environment of the copy's script, with an empty home
folder and nothing else running: 53 of 53 steps in 14 min 58 s.
The runs from bench-r1 to ci-35 are those of release 1.7
(``runs/release_1_7.rst``). Lay-1 to lay-4 ran ``make`` in the project on
the commits named, and their rows give release 1.1's finish-stage figures;
base-9, var-sdc, var-rtl, m40, p40, mc, tp and gr laid out one
configuration each in clones of their own, with the change of their row
in the record. Signoff-22 rebuilt and signed off the six configurations on
a fresh clone of 3047878, and its row gives the lowest slack of the six
(the grade's setup at 833 ps, release 1.2's hold). Ci-34 ran the test
command on a fresh clone of 3047878 with an empty home folder, beside
signoff-22, ci-35 on a fresh clone of 30eb0d3, with an empty home folder, beside signoff-22, and
ci-36 on a fresh clone of f712f45, with an empty home folder and nothing else running: 57 of 57
steps in 30 min 31 s.
