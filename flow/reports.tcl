# ----------------------------------------------------------------------
# reports.tcl   Placed timing, area and floorplan figures
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
run_hook reports

# ======================================================================
# Area
# ======================================================================

set cell_area 0.0
set tap_area  0.0
set macro_area 0.0
set cells 0
set taps 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match SDF* [$master getName]]} {
            incr flops
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $results_dir/place_summary.rpt w]
puts $summary [format "%-26s %9.2f x %.2f um" "Die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-26s %9.2f x %.2f um" "Core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "%-26s %9.3f" "Aspect (die)" [expr {double([$die dx]) / [$die dy]}]]
puts $summary [format "%-26s %9d" "Cells (without taps)" $cells]
puts $summary [format "%-26s %9d" "Scan flip-flops" $flops]
puts $summary [format "%-26s %9d" "Taps and end caps" $taps]
puts $summary [format "%-26s %9.1f um2" "Cell area" $cell_area]
puts $summary [format "%-26s %9.1f um2" "Tap area" $tap_area]
puts $summary [format "%-26s %9.1f um2" "Macro area" $macro_area]
puts $summary [format "%-26s %9.1f %%" "Utilization" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Register outputs over the fanout limit of the specification
set heavy 0
set largest 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set largest [expr {max($largest, $loads)}]
        if {$loads > $fanout_limit} {
            incr heavy
        }
    }
}
puts $summary [format "%-26s %9d (largest %d)" "Registers over $fanout_limit loads" $heavy $largest]

# ======================================================================
# Timing at the slow corner
# ======================================================================

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts $summary [format "%-26s %9.1f ps" "Worst setup slack" [sta::time_sta_ui $worst]]
puts $summary [format "%-26s %9.1f ps" "WNS (setup, placed)" [sta::time_sta_ui [expr {min(0.0, $worst)}]]]
puts $summary [format "%-26s %9.1f ps" "TNS (setup, placed)" [sta::time_sta_ui $total]]
close $summary

report_checks -path_delay max -group_path_count $timing_paths -unique_paths_to_endpoint \
    -format end > $results_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/place_paths.rpt

write_worst_paths $results_dir/place_worst.rpt $timing_paths

report_design_area
report_tns
report_wns
