# ----------------------------------------------------------------------
# clock_figures.tcl   Clock tree figures of the final layout
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_FIGURES_SPEF)
}
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
    error "the layout has no clock tree buffers"
}

set report [open $stage_output.rpt w]
proc figure_line {text} {
    global report
    puts $text
    puts $report $text
}

# ======================================================================
# Insertion delay and spread of the registers
# ======================================================================

set arrivals [register_clock_arrivals]
set register_mean {}
figure_line [format "%-6s %-52s %8s" Corner Figure ps]
foreach corner {slow fast} {
    set times [dict values [dict get $arrivals $corner]]
    if {[llength $times] == 0} {
        error "no register clock arrival at $corner"
    }
    set mean [mean $times]
    dict set register_mean $corner $mean
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure_line [format "%-6s %-52s %8d" $corner "registers" [llength $times]]
    figure_line [format "%-6s %-52s %8.1f" $corner "insertion min" $low]
    figure_line [format "%-6s %-52s %8.1f" $corner "insertion mean" $mean]
    figure_line [format "%-6s %-52s %8.1f" $corner "insertion max" $high]
    figure_line [format "%-6s %-52s %8.1f" $corner "register spread (max - min)" [expr {$high - $low}]]
}

# ======================================================================
# Skew between launching and capturing registers
# ======================================================================

# The timer's worst skew over timed pairs (registers, clock gates and
# SRAMs), less the uncertainty, which the SDC adds to it
proc skew_figure {corner check} {
    set options [list -scene $corner -digits 3]
    if {$check eq "hold"} {
        lappend options -hold
    }
    with_output_to_variable text [list report_clock_skew {*}$options]
    set number {(-?[0-9.]+)}
    if {![regexp -line "^\\s*$number source latency (\\S+)" $text -> source source_pin]
        || ![regexp -line "^\\s*$number target latency (\\S+)" $text -> target target_pin]
        || ![regexp -line "^\\s*$number CRPR" $text -> crpr]} {
        error "no $check skew read at $corner"
    }
    list [expr {$source + $target + $crpr}] $source_pin $target_pin
}
foreach corner {slow fast} {
    foreach check {setup hold} {
        lassign [skew_figure $corner $check] skew source_pin target_pin
        figure_line [format "%-6s %-52s %8.1f  %s to %s" $corner "worst $check skew of a timed pair" \
            $skew $source_pin $target_pin]
    }
}

# ======================================================================
# SRAM clock pins against the register mean
# ======================================================================

# Every SRAM clock pin must lie in the window at both corners; the run
# fails after the report is written if one does not.
set outside {}
foreach corner {slow fast} {
    lassign [dict get $sram_clock_window $corner] low high
    figure_line [format "%-6s %-52s %8.1f  window %+.1f to %+.1f" $corner "SRAM aim against the mean" \
        [dict get $sram_clock_offset $corner] $low $high]
    foreach inst [get_cells -filter "ref_name == $sram_master" *] {
        set pin [get_full_name $inst]/$sram_clock_pin
        set arrival [clock_pin_arrival $pin $corner]
        set gap [expr {$arrival - [dict get $register_mean $corner]}]
        figure_line [format "%-6s %-52s %8.1f  %+6.1f against the mean" $corner \
            "SRAM [get_full_name $inst]" $arrival $gap]
        if {$gap < $low || $gap > $high} {
            lappend outside [format "%s at %s %+.1f ps" $pin $corner $gap]
        }
    }
}
close $report

if {[llength $outside] > 0} {
    error "[llength $outside] SRAM clock pins outside the window: [join $outside {, }]"
}
