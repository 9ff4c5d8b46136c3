# ----------------------------------------------------------------------
# eco_clock_taps.tcl   Clock arrival of the ECO's flip-flops
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set prefix $::env(ECO_PREFIX)

foreach corner {slow fast} {
    read_spef -corner $corner $::env(TAP_FIGURES_SPEF)
}
set_propagated_clock [all_clocks]

set report [open $stage_output.rpt w]
proc figure_line {text} {
    global report
    puts $text
    puts $report $text
}

# ======================================================================
# Release 1.1 registers against the new ones
# ======================================================================

# A new flip-flop must land inside the spread of the registers that were
# there before it, at both corners.
set arrivals [register_clock_arrivals]
set outside 0
set new_count 0
figure_line [format "%-6s %-60s %8s %8s" Corner Register ps "to mean"]
foreach corner {slow fast} {
    set old {}
    set new {}
    dict for {pin time} [dict get $arrivals $corner] {
        set name [get_full_name $pin]
        if {[string match $prefix* $name]} {
            lappend new $name $time
        } else {
            lappend old $time
        }
    }
    set low  [tcl::mathfunc::min {*}$old]
    set high [tcl::mathfunc::max {*}$old]
    set middle [mean $old]
    figure_line [format "%-6s %-60s %8.1f" $corner "release 1.1 registers, min" $low]
    figure_line [format "%-6s %-60s %8.1f" $corner "release 1.1 registers, mean" $middle]
    figure_line [format "%-6s %-60s %8.1f" $corner "release 1.1 registers, max" $high]
    set times {}
    foreach {name time} $new {
        lappend times $time
        if {$time < $low || $time > $high} {
            incr outside
            figure_line [format "%-6s %-60s %8.1f %+8.1f  outside" $corner $name $time [expr {$time - $middle}]]
        }
    }
    if {[llength $times] == 0} {
        error "no flip-flop named $prefix* in the layout"
    }
    set new_count [llength $times]
    figure_line [format "%-6s %-60s %8d" $corner "new flip-flops" [llength $times]]
    figure_line [format "%-6s %-60s %8.1f %+8.1f" $corner "new flip-flops, min" \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathfunc::min {*}$times] - $middle}]]
    figure_line [format "%-6s %-60s %8.1f %+8.1f" $corner "new flip-flops, mean" \
        [mean $times] [expr {[mean $times] - $middle}]]
    figure_line [format "%-6s %-60s %8.1f %+8.1f" $corner "new flip-flops, max" \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - $middle}]]
}
close $report

if {$outside > 0} {
    puts "FAIL: $outside arrivals of new flip-flops lie outside the release 1.1 register spread"
    exit 1
}
puts "PASS: all $new_count new flip-flops inside the release 1.1 register spread at SS and FF"
