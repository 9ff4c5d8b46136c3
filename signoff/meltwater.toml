# ----------------------------------------------------------------------
# meltwater.toml   Sign-off configuration of the meltwater block
# ----------------------------------------------------------------------

include = "signoff/meltwater.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/meltwater.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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

# A pixel beat carries its sample in bits 9:0 and a command its opcode in
# bits 15:14 and its value in bits 11:0, so bits 13:12 are read by nothing.
[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[12]", "s_axis_tdata[13]"]
reason = "bits 13:12 of s_axis_tdata carry nothing in any beat kind of the interface"

# ======================================================================
# ECO on the routed database
# ======================================================================

# The ECO may add and size cells and reroute their nets, and nothing else.
[frozen]
start  = "build/flow/5_2_detail_route.def"
keep   = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO stage mends hold on the routed database without moving placed cells"

# ======================================================================
# Hand-off views
# ======================================================================

# The timing views of release 1.1 are kept beside those of release 1.2;
# the abstract, pin order and latency are common to both.

[[rebuilt]]
committed = "views/meltwater.lef"
built     = "build/views/meltwater.lef"

[[rebuilt]]
committed = "views/release_1_1/meltwater_ss.lib"
built     = "build/views/meltwater_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/meltwater_ff.lib"
built     = "build/views/meltwater_ff.lib"

[[rebuilt]]
committed = "views/release_1_1/meltwater.sdc"
built     = "build/views/meltwater.sdc"

[[rebuilt]]
committed = "views/meltwater_pins.txt"
built     = "build/views/meltwater_pins.txt"

[[rebuilt]]
committed = "views/meltwater_latency.txt"
built     = "build/views/meltwater_latency.txt"

# ======================================================================
# Faults of the project's own checks
# ======================================================================

# The SRAM order check must catch an idle read of an unused word, which
# no port of the block shows, and a word written or read twice.
[[fault]]
name    = "column_bit"
patch   = "tests/sram_order/column_bit.patch"
command = "make sram-order"
says    = "SRAM ORDER FAIL"

[[fault]]
name    = "double_write"
patch   = "tests/sram_order/double_write.patch"
command = "make sram-order"
says    = "written twice without a read"

[[fault]]
name    = "double_read"
patch   = "tests/sram_order/double_read.patch"
command = "make sram-order"
says    = "read twice without a write"

# The test enable check must catch a clock gate that scan_en leaves
# closed, which neither the bench nor the routed scan shift can see.
[[fault]]
name    = "gain_95_enable"
patch   = "tests/test_enable/gain_95_enable.patch"
command = "make test-enable"
says    = "gain 95 (0x15f): read value 0x080"
