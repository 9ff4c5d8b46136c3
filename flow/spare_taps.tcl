# ----------------------------------------------------------------------
# spare_taps.tcl   Spare gate taps against the release 1.2 ends
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]
set block [ord::get_db_block]

# A gate with its enable tied low passes no clock in the timer, so the
# enables are freed in this session only, as a later change would drive
# them, and before the first timing query.
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm ENA] disconnect
    }
}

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
# Existing ends on each tapped net
# ======================================================================

# The stage's tap record gives each group's net and the slack of that
# net's ends on the release 1.2 extraction.
set taps {}
set tap_file [open $::env(SPARE_TAP_RECORD)]
while {[gets $tap_file line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    lassign $line group net ends hold setup
    dict lappend taps $net $group
    set before($net) [list $ends $hold $setup]
}
close $tap_file
if {[dict size $taps] == 0} {
    error "no tap in $::env(SPARE_TAP_RECORD)"
}

set hold_worse 0
set below_margin 0
figure_line [format "%-28s %-24s %5s %9s %9s %9s %9s" "Tapped net" Groups Ends "Hold bef" "Hold aft" "Setup bef" "Setup aft"]
dict for {name groups} $taps {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "tapped net $name is not in the layout"
    }
    set ends [ends_below $net]
    lassign $before($name) ends_before hold_before setup_before
    if {[llength $ends] != $ends_before} {
        error "$name has [llength $ends] ends against $ends_before before"
    }
    lassign [worst_ends $ends] hold_after setup_after
    figure_line [format "%-28s %-24s %5d %9.1f %9.1f %9.1f %9.1f" $name [join $groups ,] [llength $ends] \
        $hold_before $hold_after $setup_before $setup_after]
    if {$hold_after < $hold_before} {
        incr hold_worse
    }
    if {$hold_after < $eco_hold_margin} {
        incr below_margin
    }
}
figure_line [format "%d tapped nets, %d with worse hold, %d below the %.0f ps hold margin at FF" \
    [dict size $taps] $hold_worse $below_margin $eco_hold_margin]

# ======================================================================
# Spare flip-flops against the register spread
# ======================================================================

set spread {}
foreach corner {slow fast} {
    set times {}
    dict for {pin time} [dict get [register_clock_arrivals] $corner] {
        lappend times $time
    }
    dict set spread $corner [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

set outside 0
set count 0
figure_line ""
figure_line [format "%-6s %-24s %8s %8s %8s %8s %8s" Corner "Spare flip-flops" min mean max "reg min" "reg max"]
foreach corner {slow fast} {
    lassign [dict get $spread $corner] low middle high
    set times {}
    foreach inst [$block getInsts] {
        if {[string match $spare_prefix* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            set time [clock_pin_arrival "[$inst getName]/CLK" $corner]
            lappend times $time
            if {$time < $low || $time > $high} {
                incr outside
                figure_line [format "%-6s %-40s %8.1f  outside" $corner [$inst getName] $time]
            }
        }
    }
    if {[llength $times] == 0} {
        error "no spare flip-flop in the layout"
    }
    set count [llength $times]
    figure_line [format "%-6s %-24s %8.1f %8.1f %8.1f %8.1f %8.1f" $corner "$count, to mean [format %+.1f [expr {[mean $times] - $middle}]]" \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] $low $high]
}
close $report

if {$outside > 0} {
    puts "FAIL: $outside spare flip-flop arrivals lie outside the register spread"
    exit 1
}
puts "PASS: all $count spare flip-flops inside the register spread at SS and FF; $below_margin tapped nets below the hold margin"
