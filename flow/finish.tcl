# ----------------------------------------------------------------------
# finish.tcl   Fill, final database and sign-off timing
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set block [ord::get_db_block]
run_hook finish

# ======================================================================
# Fill
# ======================================================================

# A metal-only change keeps the fill of its start.
set cells_before [cell_count]
if {![info exists ::env(METAL_ONLY)]} {
    filler_placement $fill_cells
    global_connect
}
summary_line "fill cells" [expr {[cell_count] - $cells_before}]
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage
write_def $results_dir/$final_name.def
write_verilog $results_dir/$final_name.v

# ======================================================================
# Router's checks and wire length
# ======================================================================

# The make rule names the router's report of the last detailed route
# that the database went through.
set drc_count 0
set drc_report [open $::env(ROUTE_DRC_REPORT)]
while {[gets $drc_report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $drc_report
summary_line "router DRC violations" $drc_count

report_wire_length -summary -detailed_route > $results_dir/6_wire_length.rpt
set wire_report [open $results_dir/6_wire_length.rpt]
set wire_text [read $wire_report]
close $wire_report
set wire_total 0.0
set wire_layers 0
foreach {line length} [regexp -all -inline -line {^M[0-9]+\s+([0-9.]+)um} $wire_text] {
    set wire_total [expr {$wire_total + $length}]
    incr wire_layers
}
if {$wire_layers == 0} {
    error "no layer lines in $results_dir/6_wire_length.rpt"
}
summary_line "wire length" [format %.0f $wire_total] um

# ======================================================================
# Extracted timing
# ======================================================================

define_process_corner -ext_model_index 0 X
set start [clock milliseconds]
extract_corners $results_dir/$final_name.spef
stage_time extraction $start

timing_summary final
clock_summary final
timing_reports 6_finish
report_clock_skew > $results_dir/6_finish_skew.rpt
report_clock_skew -hold >> $results_dir/6_finish_skew.rpt
report_design_area
