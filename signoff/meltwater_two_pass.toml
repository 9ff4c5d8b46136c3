# ----------------------------------------------------------------------
# meltwater_two_pass.toml   Sign-off of the two-pass derivative
# ----------------------------------------------------------------------

include = "signoff/meltwater_two_pass.limits.toml"
design  = "build/two_pass/design.json"

[files]
synth = "build/two_pass/synth/meltwater.v"
def   = "build/two_pass/flow/final.def"
gds   = "build/two_pass/flow/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/meltwater_func.sdc"]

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
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# The kit's model ORs a write into the old word.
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

[[rebuilt]]
committed = "views/two_pass/meltwater.lef"
built     = "build/two_pass/views/meltwater.lef"

[[rebuilt]]
committed = "views/two_pass/meltwater_ss.lib"
built     = "build/two_pass/views/meltwater_ss.lib"

[[rebuilt]]
committed = "views/two_pass/meltwater_ff.lib"
built     = "build/two_pass/views/meltwater_ff.lib"

[[rebuilt]]
committed = "views/two_pass/meltwater.sdc"
built     = "build/two_pass/views/meltwater.sdc"

[[rebuilt]]
committed = "views/two_pass/meltwater_pins.txt"
built     = "build/two_pass/views/meltwater_pins.txt"

[[rebuilt]]
committed = "views/two_pass/meltwater_latency.txt"
built     = "build/two_pass/views/meltwater_latency.txt"

# ======================================================================
# Faults of the project's own checks
# ======================================================================

# The SRAM order check on the derivative's copy: an idle read of an
# unused word, and the split stream's word 16 sent to the wrong SRAM,
# which the bench cannot see because the word is read back from there.
[[fault]]
name    = "column_bit"
patch   = "tests/sram_order/column_bit.patch"
command = "make two-pass-sram-order"
says    = "SRAM ORDER FAIL"

[[fault]]
name    = "split_boundary"
patch   = "two_pass/faults/split_boundary.patch"
command = "make two-pass-sram-order"
says    = "unused word 212 accessed"

# The test enable check reads back the 78 words of two passes.
[[fault]]
name    = "gain_63_enable"
patch   = "two_pass/faults/gain_63_enable.patch"
command = "make two-pass-test-enable"
says    = "gain 63 (0x13f): read value 0x080"
