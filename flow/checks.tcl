# ----------------------------------------------------------------------
# checks.tcl   Constraints, macros and supplies after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set grid  [$tech getManufacturingGrid]
set failed {}

# ======================================================================
# Constraints
# ======================================================================

if {![check_setup -unconstrained_endpoints]} {
    lappend failed "unconstrained endpoints"
}

# ======================================================================
# Macros
# ======================================================================

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failed "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failed "[$inst getName] leaves the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failed "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
            && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend failed "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ======================================================================
# Supplies
# ======================================================================

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    lappend failed "$open_pins supply pins unconnected"
}

# Cells are not yet in rows, so the grid is checked as at the floorplan.
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failed "grid of $net: $message"
    }
}

set report [open $stage_output.rpt w]
puts $report "[llength $macros] macros, $open_pins open supply pins"
foreach failure $failed {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failed] > 0} {
    error "flow checks failed: [join $failed {; }]"
}
