# ----------------------------------------------------------------------
# eco_hooks.tcl   laypnr settings for the release 1.2 ECO stages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] layout_hooks.tcl]

# repair_timing weighs area against slack and stopped 200 ps short on the
# ECO's paths, where only a few hundred cells may change at all.
proc hook_eco_repair {} {
    set_opt_config -area_per_period 30
}
