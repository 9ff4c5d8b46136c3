# ----------------------------------------------------------------------
# layout_hooks.tcl   laypnr settings for the layout stages
# ----------------------------------------------------------------------

# Effort is not kept in the database, so every stage sets it again to
# repeat its runs exactly.
proc hook_load {} {
    set_effort normal
    set_opt_config -keep_reset_gates 1

    # Timing-driven placement rebuilt cones and dropped inverters, after
    # which eqcheck found no register pairing (INCONCLUSIVE after 280 s).
    # With the logic kept in form the placed netlist proves in 19 s.
    set_opt_config -keep_logic 1
}

# At a hold margin, repair_timing also pads ends that already meet it.
# On the routed database 13 ends under the margin drew 1,467 buffers, so
# the ECO keeps to the ends that miss and moves no placed cell.
proc hook_eco {} {
    set ::eco_repair_options {-hold_missed_only -skip_cell_moves -skip_placing_again}
}
