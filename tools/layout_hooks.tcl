# ----------------------------------------------------------------------
# layout_hooks.tcl   laypnr settings for the layout stages
# ----------------------------------------------------------------------

# Effort is not kept in the database, so every stage sets it again to
# repeat its runs exactly.
proc hook_load {} {
    set_effort normal
    set_opt_config -keep_reset_gates 1
}
