# ----------------------------------------------------------------------
# hooks_1200mhz.tcl   Stage hooks of the 1.2 GHz grade: spare groups
# ----------------------------------------------------------------------

# The grade runs the released stages unchanged. Its spare groups are
# placed as locked cells before global placement, so that the placer
# spreads the logic around them and the tree stage builds their clock
# gates into the tree. The stitching and tree stages chain every scan
# flip-flop they find, so each spare flip-flop stands as its plain twin
# (the same clock pin, a narrower cell) on a site that is held for the
# scan cell, and becomes the scan cell with its scan pins tied at the
# start of global routing, after the chains are final.

set ::grade_flow_dir [file dirname [info script]]

# The tool's own stage settings come first.
source [file join $::grade_flow_dir .. tools layout_hooks.tcl]

proc hook_global_place {} {
    place_spare_groups
}

proc hook_global_route {} {
    spare_flops_to_scan
}

# ======================================================================
# Spare settings
# ======================================================================

# The groups, grid pitch and cluster reach of release 1.4
uplevel #0 [list source [file join $::grade_flow_dir settings_spares.tcl]]

# A grid cell gets a group when at least this share of its area is free
# row area, that is row sites outside blockages and macro halos.
set ::spare_row_share 0.05

# Placeholder of each spare flip-flop until the chains are final
set ::spare_flop_placeholders {SDFHx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}

proc spare_microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ======================================================================
# Free sites
# ======================================================================

# Boxes no spare cell may touch: blockages (keep-out and channels) and
# macros grown by their halo
proc spare_forbidden_boxes {block} {
    global macro_halo
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Free row area (dbu squared) inside a box, forbidden boxes taken off
proc spare_free_area {rows boxes x0 y0 x1 y1} {
    set area 0.0
    foreach row $rows {
        lassign $row - rx0 ry0 rx1 ry1
        if {$ry0 < $y0 || $ry1 > $y1} {
            continue
        }
        set left  [expr {max($rx0, $x0)}]
        set right [expr {min($rx1, $x1)}]
        if {$right <= $left} {
            continue
        }
        set length [expr {$right - $left}]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$ry0 < $by1 && $ry1 > $by0} {
                set cut [expr {min($right, $bx1) - max($left, $bx0)}]
                if {$cut > 0} {
                    set length [expr {$length - $cut}]
                }
            }
        }
        set area [expr {$area + max(0, $length) * double($ry1 - $ry0)}]
    }
    return $area
}

# Nearest free place of a cell of the given width in a row, as
# {distance x}, or {} where none is free. Taken holds the occupied
# intervals of each row by its lower edge, sorted.
proc spare_nearest_in_row {row taken boxes width x y} {
    lassign $row - x0 y0 x1 y1 site
    set intervals [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set best {}
    set free_start $x0
    foreach interval [concat $intervals [list [list $x1 $x1]]] {
        lassign $interval taken_start taken_end
        if {$taken_end <= $x0} {
            continue
        }
        set free_end [expr {min($taken_start, $x1)}]
        if {$free_end - $free_start >= $width} {
            set want [expr {min(max($x - $width / 2.0, $free_start), $free_end - $width)}]
            set place [expr {$x0 + int(round(($want - $x0) / double($site))) * $site}]
            if {$place < $free_start} {
                incr place $site
            }
            if {$place + $width > $free_end} {
                incr place -$site
            }
            if {$place >= $free_start && $place + $width <= $free_end
                    && ![spare_overlaps $boxes $place $y0 [expr {$place + $width}] $y1]} {
                set distance [expr {abs($place + $width / 2.0 - $x) + abs($centre_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $place]
                }
            }
        }
        set free_start [expr {max($free_start, $taken_end)}]
        if {$free_start >= $x1} {
            break
        }
    }
    return $best
}

# ======================================================================
# Groups before global placement
# ======================================================================

proc place_spare_groups {} {
    global spare_cells spare_pitch spare_prefix spare_row_share spare_flop_placeholders \
        spare_cluster_reach results_dir
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [$row getSpacing] [$row getOrient]]
    }
    set boxes [spare_forbidden_boxes $block]

    # Sites taken by the locked tap cells
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    dict for {y intervals} $taken {
        dict set taken $y [lsort -integer -index 0 $intervals]
    }

    # Each cell's master and the width it holds: a spare flip-flop holds
    # the scan cell's width and stands as its plain twin until then.
    set members {}
    foreach {name master_name tie} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set held $master
        if {[dict exists $spare_flop_placeholders $master_name]} {
            set master [$db findMaster [dict get $spare_flop_placeholders $master_name]]
        }
        lappend members [list $name $master [$held getWidth] $tie]
    }
    set members [lsort -integer -decreasing -index 2 $members]

    # Grid as in release 1.4; a cell of the grid takes a group where enough
    # of it is free row area, at the centre of that area's rows nearest
    # the cell's centre.
    set columns [expr {max(1, round([spare_microns [$core dx]] / $spare_pitch))}]
    set grid_rows [expr {max(1, round([spare_microns [$core dy]] / $spare_pitch))}]
    set pitch_x [expr {[$core dx] / double($columns)}]
    set pitch_y [expr {[$core dy] / double($grid_rows)}]
    set reach   [expr {round($spare_cluster_reach * $dbu)}]
    set clock_net [[$block findBTerm clk] getNet]

    set record [open $results_dir/spare_groups.txt w]
    puts $record "# Spare groups placed before global placement: group, free row share of its grid cell,"
    puts $record "# centre of the group (um) and its greatest cell distance from the centre (um)"
    set groups 0
    set cells 0
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {round([$core xMin] + $column * $pitch_x)}]
            set y0 [expr {round([$core yMin] + $grid_row * $pitch_y)}]
            set x1 [expr {round([$core xMin] + ($column + 1) * $pitch_x)}]
            set y1 [expr {round([$core yMin] + ($grid_row + 1) * $pitch_y)}]
            set share [expr {[spare_free_area $rows $boxes $x0 $y0 $x1 $y1] / (double($x1 - $x0) * ($y1 - $y0))}]
            if {$share < $spare_row_share} {
                continue
            }
            set group [format "c%02dr%d" $column $grid_row]
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]

            # Nearest free place of each cell, widest first
            set places {}
            set worst 0.0
            foreach member $members {
                lassign $member name master width tie
                set best {}
                foreach row $rows {
                    lassign $row - rx0 ry0 rx1 ry1
                    if {$ry1 < $y - 4 * $reach || $ry0 > $y + 4 * $reach} {
                        continue
                    }
                    set found [spare_nearest_in_row $row $taken $boxes $width $x $y]
                    if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
                        set best [list {*}$found $row]
                    }
                }
                if {$best eq ""} {
                    error "no free site for $name of group $group"
                }
                lassign $best distance place row
                set ry0 [lindex $row 2]
                set intervals [expr {[dict exists $taken $ry0] ? [dict get $taken $ry0] : {}}]
                lappend intervals [list $place [expr {$place + $width}]]
                dict set taken $ry0 [lsort -integer -index 0 $intervals]
                dict set places $name [list $place $ry0 [lindex $row 6] [lindex $row 4]]
                set worst [expr {max($worst, $distance)}]
            }

            # Cells, ties and the gate's clock
            set tie_net(lo) [odb::dbNet_create $block "${spare_prefix}${group}_low"]
            set tie_net(hi) [odb::dbNet_create $block "${spare_prefix}${group}_high"]
            set insts {}
            foreach member $members {
                lassign $member name master width tie
                lassign [dict get $places $name] place ry0 orient ry1
                set inst [odb::dbInst_create $block $master "${spare_prefix}${group}_$name"]
                $inst setOrient $orient
                $inst setLocation $place $ry0
                $inst setPlacementStatus LOCKED
                dict set insts $name $inst
                # The site held for the scan cell beyond the placeholder
                if {[$master getWidth] < $width} {
                    odb::dbBlockage_create $block [expr {$place + [$master getWidth]}] $ry0 \
                        [expr {$place + $width}] $ry1
                }
                incr cells
            }
            [[dict get $insts tielo] findITerm L] connect $tie_net(lo)
            [[dict get $insts tiehi] findITerm H] connect $tie_net(hi)

            set gate [dict get $insts gate]
            [$gate findITerm CLK] connect $clock_net
            set gclk [odb::dbNet_create $block "${spare_prefix}${group}_gclk"]
            $gclk setSigType CLOCK
            [$gate findITerm GCLK] connect $gclk
            foreach name {ff0 ff1} {
                [[dict get $insts $name] findITerm CLK] connect $gclk
            }
            foreach member $members {
                lassign $member name master width tie
                if {$tie eq "-"} {
                    continue
                }
                foreach iterm [[dict get $insts $name] getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                        $iterm connect $tie_net($tie)
                    }
                }
            }

            # Repair would give every tied input a tie cell of its own.
            foreach name {tielo tiehi} {
                [dict get $insts $name] setDoNotTouch 1
            }
            foreach kind {lo hi} {
                $tie_net($kind) setDoNotTouch 1
            }
            puts $record [format "%-8s %5.2f  %8.2f %8.2f  %5.2f" $group $share \
                [spare_microns $x] [spare_microns $y] [spare_microns $worst]]
            incr groups
        }
    }
    close $record
    global_connect
    puts [format "Spare groups: %d on a %dx%d grid, %d cells" $groups $columns $grid_rows $cells]
}

# ======================================================================
# Spare flip-flops to scan cells
# ======================================================================

# Each placeholder is built anew as the scan cell under its own name on
# the same nets and site, with its scan input and enable tied low.
proc spare_flops_to_scan {} {
    global spare_prefix spare_flop_placeholders
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    dict for {scan_name plain_name} $spare_flop_placeholders {
        set scan_master [$db findMaster $scan_name]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[[$inst getMaster] getName] ne $plain_name || [string first $spare_prefix $name] != 0} {
                continue
            }
            if {![regexp "^${spare_prefix}(c\[0-9\]+r\[0-9\]+)_" $name -> group]} {
                error "spare flip-flop $name outside a group"
            }
            set low [$block findNet "${spare_prefix}${group}_low"]
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
                }
            }
            set box [$inst getBBox]
            set held_x1 [expr {[$box xMin] + [$scan_master getWidth]}]
            foreach blockage [$block getBlockages] {
                set area [$blockage getBBox]
                if {[$area xMin] == [$box xMax] && [$area xMax] == $held_x1 && [$area yMin] == [$box yMin]} {
                    odb::dbBlockage_destroy $blockage
                }
            }
            $low setDoNotTouch 0
            $inst rename ${name}_plain
            set twin [odb::dbInst_create $block $scan_master $name]
            foreach {pin net} $nets {
                [$twin findITerm $pin] connect $net
            }
            [$twin findITerm SI] connect $low
            [$twin findITerm SE] connect $low
            odb::dbInst_destroy $inst
            $low setDoNotTouch 1
            $twin setOrient $orient
            $twin setLocation $x $y
            $twin setPlacementStatus LOCKED
            incr swapped
        }
    }
    global_connect
    puts "Spare flip-flops built as scan cells: $swapped"
}
