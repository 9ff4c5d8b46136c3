# ----------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set block [ord::get_db_block]
set eco_repair_options {}
run_hook eco

# ======================================================================
# Extracted timing
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_corners $stage_output.spef
timing_summary before

# Ends within the ECO's margins of setup at SS and of hold at FF
proc failing_ends {} {
    global eco_hold_margin eco_setup_margin
    set setup_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $eco_setup_margin]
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

# Each net's pins and their cells' places, to find the nets whose wires
# must be routed again
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The stage leaves the router's report of the last detailed route of its
# database, which the finish stage counts: its own when it routes again,
# else a copy of its input's.
set route_report $results_dir/5_3_route_drc.rpt

if {$setup_ends + $hold_ends == 0} {
    summary_line "ECO cells added" 0
    summary_line "nets routed again" 0
    file copy -force $results_dir/5_2_route_drc.rpt $route_report
    write_stage
} else {
    set cells_before [cell_count]
    set pins_before [net_pins]

    # Only new and resized cells may move in legalisation.
    set fixed_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed_cells $inst
        }
    }

    global_route -start_incremental
    if {$setup_ends > 0} {
        repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin {*}$eco_repair_options
    }
    repair_timing -hold -skip_pin_swap -max_buffer_percent $hold_buffer_percent \
        -hold_margin $eco_hold_margin {*}$eco_repair_options
    detailed_placement
    foreach inst $fixed_cells {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set pins_after [net_pins]
    set rerouted 0
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $results_dir/5_3_congestion.rpt
    summary_line "ECO cells added" [expr {[cell_count] - $cells_before}]
    summary_line "nets routed again" $rerouted

    set start [clock milliseconds]
    detailed_route -output_drc $route_report -verbose 1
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

timing_reports 5_3_eco
