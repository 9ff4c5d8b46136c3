# ----------------------------------------------------------------------
# meltwater_eco1.toml   Sign-off of release 1.2, the output range ECO
# ----------------------------------------------------------------------

include = "signoff/meltwater.limits.toml"
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/meltwater.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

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
reason = "scan flip-flops are swapped in at layout and the ECO links its own into the chains"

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
# ECO on the release 1.1 database
# ======================================================================

# Fill leaves before the new cells are placed and comes back after them;
# the check leaves fill out, so it needs no entry here. The six removed
# cells fed only the flag of refused writes and the old enable of the
# output data, which the ECO replaced.
[frozen]
start  = "build/flow/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco1_*", "_34730_", "_34731_", "_34732_", "_34733_", "_34734_", "hold6447"]
reason = "every cell the ECO adds, repair buffers included, carries the prefix eco1_; _34730_ to _34734_ and the hold buffer hold6447 are the cells of the replaced cones that drive nothing after it (build/eco1/flow/eco_removed.txt)"

# ======================================================================
# Hand-off views
# ======================================================================

# The committed views are release 1.2's. Its abstract, pin order and
# latency equal release 1.1's.
[[rebuilt]]
committed = "views/meltwater.lef"
built     = "build/eco1/views/meltwater.lef"

[[rebuilt]]
committed = "views/meltwater_ss.lib"
built     = "build/eco1/views/meltwater_ss.lib"

[[rebuilt]]
committed = "views/meltwater_ff.lib"
built     = "build/eco1/views/meltwater_ff.lib"

[[rebuilt]]
committed = "views/meltwater.sdc"
built     = "build/eco1/views/meltwater.sdc"

[[rebuilt]]
committed = "views/meltwater_pins.txt"
built     = "build/eco1/views/meltwater_pins.txt"

[[rebuilt]]
committed = "views/meltwater_latency.txt"
built     = "build/eco1/views/meltwater_latency.txt"

# ======================================================================
# Faults of the project's own checks
# ======================================================================

# The SRAM order check, run on the patched copy
[[fault]]
name    = "column_bit"
patch   = "tests/sram_order/column_bit.patch"
command = "make eco-sram-order"
says    = "SRAM ORDER FAIL"

[[fault]]
name    = "double_write"
patch   = "tests/sram_order/double_write.patch"
command = "make eco-sram-order"
says    = "written twice without a read"

[[fault]]
name    = "double_read"
patch   = "tests/sram_order/double_read.patch"
command = "make eco-sram-order"
says    = "read twice without a write"

# The test enable check must open the gates of the new words too.
[[fault]]
name    = "gain_95_enable"
patch   = "tests/test_enable/gain_95_enable.patch"
command = "make eco-test-enable"
says    = "gain 95 (0x15f): read value 0x080"

[[fault]]
name    = "lower_bound_enable"
patch   = "eco/faults/lower_bound_enable.patch"
command = "make eco-test-enable"
says    = "lower bound (0x00d): read value 0x000"
