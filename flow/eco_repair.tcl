# ----------------------------------------------------------------------
# eco_repair.tcl   Hold and setup repair after an ECO or the spares
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set eco_repair_options {}
run_hook eco
run_hook eco_repair

# ======================================================================
# Extracted timing
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_corners $stage_output.spef
timing_summary before

proc failing_ends {} {
    global eco_hold_margin eco_range_setup_margin
    set setup_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $eco_range_setup_margin]
    set hold_paths  [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $eco_hold_margin]
    return [list [llength $setup_paths] [llength $hold_paths]]
}

lassign [failing_ends] setup_ends hold_ends
summary_line "setup ends below margin before" $setup_ends
summary_line "hold ends below margin before" $hold_ends

# ======================================================================
# Repair
# ======================================================================

set names_before {}
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}

if {$setup_ends + $hold_ends == 0} {
    summary_line "repair cells added" 0
    summary_line "nets routed again" 0
    write_stage
} else {
    set pins_before [net_pins]

    # Start cells keep their masters and places; the new cells may be sized
    # and moved, and any net may take buffers.
    set start_insts {}
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} {
            lappend start_insts $inst
        }
    }
    set locked [lock_placed $start_insts]
    set_dont_touch [get_cells -quiet [lmap inst $start_insts {$inst getName}]]

    global_route -start_incremental
    if {$setup_ends > 0} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $eco_range_setup_margin
    }
    repair_timing -hold -skip_pin_swap -max_buffer_percent $hold_buffer_percent \
        -hold_margin $eco_hold_margin {*}$eco_repair_options
    detailed_placement
    unset_dont_touch [get_cells -quiet [lmap inst $start_insts {$inst getName}]]
    unlock $locked

    # Repair cells carry the ECO's prefix like every other added cell.
    set added [llength [prefix_new_cells $names_before]]
    set rerouted [unroute_changed $pins_before]
    global_connect
    global_route -end_incremental -congestion_report_file $results_dir/[file tail $stage_output]_congestion.rpt
    summary_line "repair cells added" $added
    summary_line "nets routed again" $rerouted

    # The finish stage counts the router's violations from this report.
    set start [clock milliseconds]
    detailed_route -output_drc $results_dir/5_2_route_drc.rpt -verbose 1
    stage_time detailed_route $start
    check_placement -verbose

    # The database is written ahead of extraction, which drops the
    # router's patches.
    write_stage

    extract_corners $stage_output.spef
    timing_summary after
    lassign [failing_ends] setup_ends hold_ends
    summary_line "setup ends below margin after" $setup_ends
    summary_line "hold ends below margin after" $hold_ends
}

timing_reports [file tail $stage_output]
