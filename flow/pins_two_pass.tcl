# ----------------------------------------------------------------------
# pins_two_pass.tcl   Pins by edge for the two-pass outline
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ======================================================================
# Ports by edge
# ======================================================================

set west  {}
set east  {}
set south {}
set unplanned {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge ""
    foreach {patterns side} [list $input_pins west $output_pins east $south_pins south] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set edge $side
            }
        }
    }
    if {$edge eq ""} {
        lappend unplanned $name
    } else {
        lappend $edge $name
    }
}
if {[llength $unplanned] > 0} {
    error "ports on no planned edge: $unplanned"
}
set west [lsort -dictionary $west]
set east [lsort -dictionary $east]

# ======================================================================
# Stream pins below the SRAM row
# ======================================================================

# The band runs from the core's south edge to the halo of the lowest
# SRAM, and the stream pins are centred in it.
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top    $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double($dbu) - $macro_halo)}]
    }
}
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

foreach {edge x} [list west 0.0 east $die_width] {
    set names [set $edge]
    set span  [expr {([llength $names] - 1) * $stream_pin_pitch}]
    if {$span > $band_top - $band_bottom} {
        error [format "%d %s pins need %.2f um, the band below the SRAM row has %.2f um" \
            [llength $names] $edge $span [expr {$band_top - $band_bottom}]]
    }
    set y [expr {$band_middle - $span / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $stream_pin_pitch}]
    }
    puts [format "%-5s %3d pins from y %.2f to %.2f um" $edge [llength $names] \
        [expr {$band_middle - $span / 2.0}] [expr {$band_middle + $span / 2.0}]]
}

# ======================================================================
# South edge
# ======================================================================

# clk stands at the middle, with rst_n and scan_en beside it. Each
# chain's ports stand in the strip of the die that the chain covers.
set middle [expr {$die_width / 2.0}]
place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $middle 0.0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical \
    -location [list [expr {$middle - $control_pin_offset}] 0.0] -force_to_die_boundary
place_pin -pin_name $scan_enable_port -layer $pin_layer_vertical \
    -location [list [expr {$middle + $control_pin_offset}] 0.0] -force_to_die_boundary

set strip [expr {$die_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    place_pin -pin_name "$scan_in_port\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {($chain + 0.25) * $strip}] 0.0] -force_to_die_boundary
    place_pin -pin_name "$scan_out_port\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {($chain + 0.75) * $strip}] 0.0] -force_to_die_boundary
}

# ======================================================================
# Every port placed
# ======================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] of [llength [$block getBTerms]] ports left unplaced: [lrange $unplaced 0 9]"
}
puts "Ports placed: [llength [$block getBTerms]] (west [llength $west], east [llength $east], south [llength $south])"

write_stage
