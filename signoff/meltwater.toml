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
