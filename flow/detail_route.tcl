# ----------------------------------------------------------------------
# detail_route.tcl   Detailed route
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
run_hook detail_route

if {![grt::have_routes]} {
    error "no global routes in $stage_input"
}

set start [clock milliseconds]
detailed_route -output_drc $results_dir/5_2_route_drc.rpt -verbose 1
stage_time detailed_route $start

# ======================================================================
# Checks
# ======================================================================

summary_line "antenna violations" [check_antennas -report_file $results_dir/5_2_antennas.rpt]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
summary_line "nets without wires" $unrouted

write_stage
