# ----------------------------------------------------------------------
# meltwater_spares.toml   Sign-off of release 1.4, spare cells
# ----------------------------------------------------------------------

include = "signoff/meltwater.limits.toml"
design  = "build/eco1/design.json"

# The revision changes no RTL, so synthesis is that of release 1.2.
[files]
synth = "build/eco1/synth/meltwater.v"
def   = "build/spares/flow/final.def"
gds   = "build/spares/flow/final.gds"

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
reason = "scan flip-flops are swapped in at layout and the release 1.2 ECO links its own into the chains"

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
# Spare cells on the release 1.2 database
# ======================================================================

# spare_* are the spare groups, tied and with open outputs, whose two
# flip-flops hang on a spare clock gate that taps the built tree, and the
# cells named spare_fix_* that mend what the new wiring breaks. Fill is
# removed before the spares are placed and placed again after routing;
# the check leaves fill out, and an except entry for it fails as one that
# matches no change, so it has none.
[frozen]
start  = "build/eco1/flow/final.def"
keep   = ["placement", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare_* are the added spare groups and, under spare_fix_*, the repair cells of their wiring; no other cell of release 1.2 may change"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ======================================================================
# Hand-off views
# ======================================================================

# The abstract, pin order and latency are those of release 1.2; the
# timing views and constraints are renewed from the spare layout.
[[rebuilt]]
committed = "views/meltwater.lef"
built     = "build/spares/views/meltwater.lef"

[[rebuilt]]
committed = "views/spares/meltwater_ss.lib"
built     = "build/spares/views/meltwater_ss.lib"

[[rebuilt]]
committed = "views/spares/meltwater_ff.lib"
built     = "build/spares/views/meltwater_ff.lib"

[[rebuilt]]
committed = "views/spares/meltwater.sdc"
built     = "build/spares/views/meltwater.sdc"

[[rebuilt]]
committed = "views/meltwater_pins.txt"
built     = "build/spares/views/meltwater_pins.txt"

[[rebuilt]]
committed = "views/meltwater_latency.txt"
built     = "build/spares/views/meltwater_latency.txt"
