# ----------------------------------------------------------------------
# pins.tcl   Pins at their places of release 1.0
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ======================================================================
# Pins
# ======================================================================

# Every pin keeps the place it had in release 1.0, which the integration
# notes publish, so that a change of the netlist cannot move it.
set order [open $pin_order_file]
set placed 0
while {[gets $order line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name direction edge layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
}
close $order

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "the pin order places $placed pins, the block has $ports"
}

write_stage
