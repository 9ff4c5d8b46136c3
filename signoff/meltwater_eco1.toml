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

# Fill leaves before the new cells are placed and comes back after them.
[frozen]
start  = "build/flow/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco1_*", "FILLER*"]
reason = "every cell the ECO adds carries the prefix eco1_; fill is removed and placed again around the new cells"
