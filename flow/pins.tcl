# ----------------------------------------------------------------------
# pins.tcl   Stream pins east and west, clock and scan south
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]

# Lowest SRAM edge: side pins stay below the SRAM row, whose M4
# obstruction lies a core margin from the die edge.
set row_bottom [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set side_low  [expr {$core_margin + 4.0}]
set side_high [expr {$row_bottom - 4.0}]

# ======================================================================
# Clock and scan pins
# ======================================================================

place_pin -pin_name $clock_pin -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary

# Each chain gets one eighth of the south edge: its input at the first
# quarter of that stretch, its output at the third.
set stretch [expr {$die_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set start [expr {$chain * $stretch}]
    place_pin -pin_name "$scan_in_port\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$start + 0.25 * $stretch}] 0] -force_to_die_boundary
    place_pin -pin_name "$scan_out_port\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$start + 0.75 * $stretch}] 0] -force_to_die_boundary
}

# ======================================================================
# Remaining pins
# ======================================================================

set_io_pin_constraint -pin_names [get_ports $input_pins] -region left:${side_low}-${side_high}
set_io_pin_constraint -pin_names [get_ports $output_pins] -region right:${side_low}-${side_high}
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en}] \
    -region bottom:[expr {0.4 * $die_width}]-[expr {0.6 * $die_width}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_stage
