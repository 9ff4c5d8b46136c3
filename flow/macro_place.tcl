# ----------------------------------------------------------------------
# macro_place.tcl   SRAM row along the north edge of the core
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sram_row.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]
set die_width  [expr {[$die dx] / double($dbu)}]

# ======================================================================
# SRAMs in stream order
# ======================================================================

set ordered [ordered_srams $block]
set master      [[lindex $ordered 0] getMaster]
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# ======================================================================
# x budget
# ======================================================================

# The west group is packed from the core's west edge and the east group
# against its east edge, so that spare width opens beside the keep-out.
set channels [sram_channels $sram_order]
lassign [sram_row_fit $sram_order $sram_width] row_width west_count
set count [llength $ordered]
set east_width [sram_group_width $channels $west_count [expr {$count - 1}] $sram_width]

set keepout_center [expr {$keepout_x_fraction * $die_width}]
set half_box [expr {$keepout_size / 2.0 + $keepout_halo}]
set y [expr {$core_top - $sram_height}]

set x $core_left
for {set index 0} {$index < $count} {incr index} {
    if {$index == $west_count} {
        set x [expr {$core_right - $east_width}]
    }
    lassign [lindex $channels $index] west east
    set inst   [lindex $ordered $index]
    set orient [lindex $sram_order $index 1]
    set x [expr {$x + $west}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # Snapping the pins onto their tracks can lift the SRAM past the
    # core's top edge, so step it down until it fits.
    set step 0.001
    while {[[$inst getBBox] yMax] > [$core yMax]} {
        set step [expr {2.0 * $step}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $step}]] -orientation $orient
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %d  %-48s %s  x %7.3f to %7.3f  y %7.3f to %7.3f" $index [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set x [expr {$x + $sram_width + $east}]
}

# ======================================================================
# Row checks
# ======================================================================

set keepout_west [expr {$keepout_center - $half_box}]
set keepout_east [expr {$keepout_center + $half_box}]
foreach inst $ordered {
    set box [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$east > $keepout_west - $macro_halo + 0.001 && $west < $keepout_east + $macro_halo - 0.001} {
        error "SRAM [$inst getName] stands within the keep-out's x range"
    }
    if {[$box yMax] > [$core yMax] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        error "SRAM [$inst getName] lies outside the core"
    }
}

write_stage
