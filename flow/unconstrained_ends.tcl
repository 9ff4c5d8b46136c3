# ----------------------------------------------------------------------
# unconstrained_ends.tcl   Unconstrained timing ends of a layout
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(UNCONSTRAINED_SPEF)
}
set_propagated_clock [all_clocks]

# A fault run takes one pin off its net, such as a register's clock.
if {[info exists ::env(UNCONSTRAINED_FAULT_PIN)]} {
    lassign [split $::env(UNCONSTRAINED_FAULT_PIN) /] inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
    puts "fault: $::env(UNCONSTRAINED_FAULT_PIN) disconnected"
}

lassign [unconstrained_ends $spare_prefix $spare_fix_prefix] spare_ends other_ends
puts [format "%d unconstrained ends under %s, %d others" [llength $spare_ends] $spare_prefix [llength $other_ends]]
foreach end [lrange $other_ends 0 19] {
    puts "  $end"
}
if {[llength $other_ends] > 0} {
    puts "FAIL: [llength $other_ends] unconstrained ends outside the spares"
    exit 1
}
puts "PASS: no unconstrained end outside the spares ([llength $spare_ends] spare ends listed by prefix)"
