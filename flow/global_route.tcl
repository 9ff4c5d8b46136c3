# ----------------------------------------------------------------------
# global_route.tcl   Global route and hold repair on its parasitics
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
run_hook global_route

# ======================================================================
# Global route
# ======================================================================

set start [clock milliseconds]
global_route -congestion_report_file $results_dir/5_1_congestion.rpt -verbose
stage_time global_route $start

estimate_parasitics -global_routing
timing_summary routed
clock_summary routed

# ======================================================================
# Hold repair on global-route parasitics
# ======================================================================

set start [clock milliseconds]
set cells_before [cell_count]
global_route -start_incremental
repair_timing -hold -skip_pin_swap -max_buffer_percent $hold_buffer_percent \
    -hold_margin $routed_hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $results_dir/5_1_congestion_incremental.rpt
summary_line "routed hold repair cells added" [expr {[cell_count] - $cells_before}]
stage_time repair_hold_routed $start
check_placement -verbose

estimate_parasitics -global_routing
timing_summary repaired
clock_summary repaired
timing_reports 5_1_global_route
write_hold_ends $results_dir/5_1_hold_ends.txt $hold_loss_limit
report_wire_length -summary -global_route > $results_dir/5_1_wire_length.rpt

# ======================================================================
# Antennas
# ======================================================================

# The kit's technology LEF has no antenna rules, so this finds nothing
# unless rules are added.
summary_line "antenna violations" [check_antennas -report_file $results_dir/5_1_antennas.rpt]

write_stage
