# ----------------------------------------------------------------------
# blockages.tcl   Monitor keep-out and SRAM channel blockages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sram_row.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Removes the row pieces that overlap a box, keeping whole sites
proc cut_rows_at {block x0 y0 x1 y1} {
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site   [$row getSite]
        set pitch  [$row getSpacing]
        set name   [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set sites  [$row getSiteCount]
        set left   [expr {max(0, ($x0 - $row_x) / $pitch)}]
        set right  [expr {min($sites, ($x1 - $row_x + $pitch - 1) / $pitch)}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $pitch
        }
        if {$right < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$row_x + $right * $pitch}] $row_y \
                $orient HORIZONTAL [expr {$sites - $right}] $pitch
        }
        incr removed
    }
    return $removed
}

# ======================================================================
# Monitor keep-out
# ======================================================================

# The 16 um keep-out with its halo is one hard box: no cells, no rows,
# hence no M1 and M2 rails, and no routing on M1 to M4.
set half_box [expr {$keepout_size / 2.0 + $keepout_halo}]
set center_x [expr {[$die xMin] + round($keepout_x_fraction * [$die dx])}]
set center_y [expr {[$die yMin] + round($keepout_y_fraction * [$die dy])}]
set half     [expr {round($half_box * $dbu)}]
set keepout  [list [expr {$center_x - $half}] [expr {$center_y - $half}] \
                   [expr {$center_x + $half}] [expr {$center_y + $half}]]

set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}
set cut [cut_rows_at $block {*}$keepout]
puts [format "Keep-out box %.3f %.3f %.3f %.3f um, %d rows cut" \
    {*}[lmap value $keepout {expr {$value / double($dbu)}}] $cut]

# ======================================================================
# SRAM channels
# ======================================================================

# Rows in the pin channels are too short for the tap step, so the
# channels hold no rows and carry only routing. The blockage keeps the
# global placer out of them too.
set srams [ordered_srams $block]
set channels [sram_channels $sram_order]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $srams channel $channels {
    lassign $channel west east
    set box [$inst getBBox]
    set y0  [expr {[$box yMin] - $halo}]
    foreach {x0 x1} [list [expr {[$box xMin] - round($west * $dbu)}] [$box xMin] \
                          [$box xMax] [expr {[$box xMax] + round($east * $dbu)}]] {
        if {$x1 > $x0} {
            odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]
            set cut [cut_rows_at $block $x0 $y0 $x1 [$core yMax]]
            puts [format "Channel %.3f to %.3f um beside %s, %d rows cut" \
                [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [$inst getName] $cut]
        }
    }
}

write_stage
