# ----------------------------------------------------------------------
# sram_inputs.tcl   Slack of the SRAM inputs by pin kind
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(SRAM_INPUTS_SPEF)
}
set_propagated_clock [all_clocks]

# ======================================================================
# Worst slack of each kind of input pin
# ======================================================================

set kinds {
    "write data"  wd_in*
    "address"     addr_in*
    "write strobe" we_in*
    "enable"      ce_in*
}

set report [open $stage_output.rpt w]
set line [format "%-14s %6s %10s %10s  %s" Input Pins "Setup SS" "Hold FF" "Worst setup end"]
puts $line
puts $report $line
foreach {kind pattern} $kinds {
    set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ $pattern"]
    if {[llength $pins] == 0} {
        error "no SRAM input pins $pattern"
    }
    set setup [lindex [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1] 0]
    set hold  [lindex [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} {
        error "no timed path to the SRAM inputs $pattern"
    }
    set line [format "%-14s %6d %10.1f %10.1f  %s" $kind [llength $pins] \
        [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]] [get_full_name [$setup pin]]]
    puts $line
    puts $report $line
}
close $report
