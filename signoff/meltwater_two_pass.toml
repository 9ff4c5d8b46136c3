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
