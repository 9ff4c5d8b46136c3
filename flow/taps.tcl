# ----------------------------------------------------------------------
# taps.tcl   Well taps in every row
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Tap step
# ======================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ======================================================================
# Coverage
# ======================================================================

# Every site must lie within the tap reach of a tap in its own row,
# which covers both of its wells. Rows that miss get taps by script.
set tap   [$db findMaster $tap_master]
set reach [expr {round($tap_reach * $dbu)}]
set step  [expr {round(2.0 * $tap_distance * $dbu)}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y [expr {$x + [$tap getWidth] / 2}]
    }
}

set rows 0
set added 0
foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set centers [lsort -integer [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]]
    set covered [$box xMin]
    set missing {}
    foreach center [concat $centers [list [expr {[$box xMax] + $reach}]]] {
        while {$center - $reach > $covered} {
            lappend missing $covered
            set covered [expr {$covered + $step}]
        }
        set covered [expr {max($covered, $center + $reach)}]
    }
    foreach x $missing {
        set pitch [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
        set inst [odb::dbInst_create $block $tap "TAP_FILL_${rows}_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "Rows $rows, taps added by script $added"

write_stage
