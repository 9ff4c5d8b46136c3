# ----------------------------------------------------------------------
# meltwater_1200mhz.toml   Sign-off of release 1.6, the 1.2 GHz grade
# ----------------------------------------------------------------------

include = "signoff/meltwater_1200mhz.limits.toml"
design  = "build/grade/design.json"

# The synthesis of the grade's RTL (release 1.5 with the grade's patch)
# is the equivalence reference.
[files]
synth = "build/grade/synth/meltwater.v"
def   = "build/grade/flow/final.def"
gds   = "build/grade/flow/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/meltwater_func_1200mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meltwater_shift.sdc"]

# ======================================================================
# Scan and macros
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at layout; the spare flip-flops lie on no chain"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[12]", "s_axis_tdata[13]"]
reason = "bits 13:12 of s_axis_tdata carry nothing in any beat kind of the interface"

# ======================================================================
# Hand-off views
# ======================================================================

# The abstract, pin order and latency are those of release 1.5; the
# timing views and constraints are the grade's own.
[[rebuilt]]
committed = "views/meltwater.lef"
built     = "build/grade/views/meltwater.lef"

[[rebuilt]]
committed = "views/release_1_6/meltwater_ss.lib"
built     = "build/grade/views/meltwater_ss.lib"

[[rebuilt]]
committed = "views/release_1_6/meltwater_ff.lib"
built     = "build/grade/views/meltwater_ff.lib"

[[rebuilt]]
committed = "views/release_1_6/meltwater.sdc"
built     = "build/grade/views/meltwater.sdc"

[[rebuilt]]
committed = "views/meltwater_pins.txt"
built     = "build/grade/views/meltwater_pins.txt"

[[rebuilt]]
committed = "views/meltwater_latency.txt"
built     = "build/grade/views/meltwater_latency.txt"

# ======================================================================
# Faults of flag 6
# ======================================================================

# Each patch changes a line of the flag logic inside the release 1.5
# patch, so the grade's copy must be made again before the bench runs.
# The range runs read cases that the copy's generator writes, which are
# large, so every fault names them.
[[fault]]
name  = "hi_1023_block"
patch = "grade/faults/hi_1023_block.patch"
build = "make grade-source"
fails = "bench"
needs = ["build/grade/src/tests/cases/range.stim", "build/grade/src/tests/cases/range.expect",
         "build/grade/src/tests/cases/range_short.stim", "build/grade/src/tests/cases/range_short.expect"]

[[fault]]
name  = "read_without_pending"
patch = "grade/faults/read_without_pending.patch"
build = "make grade-source"
fails = "bench"
needs = ["build/grade/src/tests/cases/range.stim", "build/grade/src/tests/cases/range.expect",
         "build/grade/src/tests/cases/range_short.stim", "build/grade/src/tests/cases/range_short.expect"]

[[fault]]
name  = "clear_without_effect"
patch = "grade/faults/clear_without_effect.patch"
build = "make grade-source"
fails = "bench"
needs = ["build/grade/src/tests/cases/range.stim", "build/grade/src/tests/cases/range.expect",
         "build/grade/src/tests/cases/range_short.stim", "build/grade/src/tests/cases/range_short.expect"]

[[fault]]
name  = "clear_leaves_pending"
patch = "grade/faults/clear_leaves_pending.patch"
build = "make grade-source"
fails = "bench"
needs = ["build/grade/src/tests/cases/range.stim", "build/grade/src/tests/cases/range.expect",
         "build/grade/src/tests/cases/range_short.stim", "build/grade/src/tests/cases/range_short.expect"]

[[fault]]
name  = "flush_rows_set"
patch = "grade/faults/flush_rows_set.patch"
build = "make grade-source"
fails = "bench"
needs = ["build/grade/src/tests/cases/range.stim", "build/grade/src/tests/cases/range.expect",
         "build/grade/src/tests/cases/range_short.stim", "build/grade/src/tests/cases/range_short.expect"]

[[fault]]
name  = "lower_compare_le"
patch = "grade/faults/lower_compare_le.patch"
build = "make grade-source"
fails = "bench"
needs = ["build/grade/src/tests/cases/range.stim", "build/grade/src/tests/cases/range.expect",
         "build/grade/src/tests/cases/range_short.stim", "build/grade/src/tests/cases/range_short.expect"]
