# ----------------------------------------------------------------------
# meltwater_eco2.toml   Sign-off of release 1.5, flag 6 in metal only
# ----------------------------------------------------------------------

include = "signoff/meltwater.limits.toml"
design  = "build/eco2/design.json"

# The synthesis of the patched RTL is the equivalence reference.
[files]
synth = "build/eco2/synth/meltwater.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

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
reason = "scan flip-flops are swapped in at layout, and the ECOs link their own into the chains by wiring"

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
# Metal-only change on the release 1.4 database
# ======================================================================

# Every cell of release 1.4, fill and spares included, keeps its master,
# place and orientation; only connections and wiring change.
[frozen]
start = "build/spares/flow/final.def"
keep  = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ======================================================================
# Hand-off views
# ======================================================================

# The abstract, pin order and latency are those of release 1.4; the
# timing views and constraints are renewed from the changed layout.
[[rebuilt]]
committed = "views/meltwater.lef"
built     = "build/eco2/views/meltwater.lef"

[[rebuilt]]
committed = "views/release_1_5/meltwater_ss.lib"
built     = "build/eco2/views/meltwater_ss.lib"

[[rebuilt]]
committed = "views/release_1_5/meltwater_ff.lib"
built     = "build/eco2/views/meltwater_ff.lib"

[[rebuilt]]
committed = "views/release_1_5/meltwater.sdc"
built     = "build/eco2/views/meltwater.sdc"

[[rebuilt]]
committed = "views/meltwater_pins.txt"
built     = "build/eco2/views/meltwater_pins.txt"

[[rebuilt]]
committed = "views/meltwater_latency.txt"
built     = "build/eco2/views/meltwater_latency.txt"
