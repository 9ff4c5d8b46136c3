# ----------------------------------------------------------------------
# spare_place.tcl   Spare cell groups on the release 1.2 database
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
run_hook spare_place

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc dbu_of {value} {
    global dbu
    expr {round($value * $dbu)}
}

# ======================================================================
# Fill
# ======================================================================

set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
summary_line "fill cells removed" $fill_removed

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
summary_line "cells of release 1.2" [dict size $start_cells]

set pins_before [net_pins]
global_route -start_incremental

# ======================================================================
# Grid
# ======================================================================

proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]}
}

set columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set rows    [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
summary_line "grid" "${columns}x${rows}" [format "pitch %.2f x %.2f um" [microns $pitch_x] [microns $pitch_y]]

set logic_count {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xCenter] - [$core xMin]) / $pitch_x)}]
    set row    [expr {int(([$box yCenter] - [$core yMin]) / $pitch_y)}]
    dict incr logic_count "$column $row"
}

# Keep-out with its halo, as the floorplan drew it
set die      [$block getDieArea]
set half     [dbu_of [expr {$keepout_size / 2.0 + $keepout_halo}]]
set centre_x [expr {[$die xMin] + round($keepout_x_fraction * [$die dx])}]
set centre_y [expr {[$die yMin] + round($keepout_y_fraction * [$die dy])}]
set keepout  [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
                   [expr {$centre_x + $half}] [expr {$centre_y + $half}]]

# Keep-out, blockages and macros grown by their halo
set forbidden [list $keepout]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu_of $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend forbidden [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc forbidden_at {x0 y0 x1 y1} {
    global forbidden
    foreach box $forbidden {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# ======================================================================
# Free sites
# ======================================================================

# Each row piece with its taken intervals, sorted
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$row getSpacing] [$row getOrient]]
}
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

# Nearest free place of a cell of the given width in one row piece, as
# {distance x}, or {} where none is free
proc nearest_in_piece {piece intervals width x y} {
    lassign $piece - x0 y0 x1 y1 site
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
            set want [expr {$x - $width / 2.0}]
            set want [expr {min(max($want, $free_start), $free_end - $width)}]
            set place [expr {$x0 + int(round(($want - $x0) / double($site))) * $site}]
            if {$place < $free_start} {
                incr place $site
            }
            if {$place + $width > $free_end} {
                incr place -$site
            }
            if {$place >= $free_start && $place + $width <= $free_end
                    && ![forbidden_at $place $y0 [expr {$place + $width}] $y1]} {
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

# Places of a whole group around a point, widest cell first, as
# {worst_distance places taken}. Only sites within the cluster reach
# count, and the taken intervals given are not changed.
proc group_places {x y widths taken} {
    global row_pieces spare_cluster_reach
    set reach [dbu_of $spare_cluster_reach]
    set window_x0 [expr {$x - 2 * $reach}]
    set window_x1 [expr {$x + 2 * $reach}]
    set pieces {}
    foreach piece $row_pieces {
        lassign $piece name x0 y0 x1 y1 site orient
        if {abs(($y0 + $y1) / 2.0 - $y) <= $reach && $x1 > $window_x0 && $x0 < $window_x1} {
            set x0 [expr {max($x0, $x0 + (($window_x0 - $x0) / $site) * $site)}]
            lappend pieces [list $name $x0 $y0 [expr {min($x1, $window_x1)}] $y1 $site $orient]
        }
    }
    set places {}
    set worst 0.0
    foreach {name width} $widths {
        set best {}
        foreach piece $pieces {
            set y0 [lindex $piece 2]
            set intervals {}
            if {[dict exists $taken $y0]} {
                foreach interval [dict get $taken $y0] {
                    if {[lindex $interval 1] > $window_x0 && [lindex $interval 0] < $window_x1} {
                        lappend intervals $interval
                    }
                }
            }
            set found [nearest_in_piece $piece $intervals $width $x $y]
            if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
                set best [list {*}$found $piece]
            }
        }
        if {$best eq ""} {
            return [list 1e18 {} $taken]
        }
        lassign $best distance place piece
        set y0 [lindex $piece 2]
        set intervals [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
        lappend intervals [list $place [expr {$place + $width}]]
        dict set taken $y0 [lsort -integer -index 0 $intervals]
        lappend places $name [list $place $y0 [lindex $piece 6]]
        set worst [expr {max($worst, $distance)}]
    }
    list $worst $places $taken
}

# ======================================================================
# Group places
# ======================================================================

set widths {}
foreach {name master_name tie} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    lappend widths [list $name [$master getWidth]]
}
set widths [concat {*}[lsort -integer -decreasing -index 1 $widths]]

set reach [dbu_of $spare_cluster_reach]
set step  [dbu_of $spare_move_step]
set limit [dbu_of $spare_move_limit]
set groups {}
set moved_file [open $results_dir/spare_moved_points.txt w]
puts $moved_file "# group  grid point (um)  placed point (um)  distance (um)"
set moved 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $logic_count "$column $row"]} {
            continue
        }
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set name [format "c%02dr%d" $column $row]

        lassign [group_places $x $y $widths $taken] worst places trial
        set placed_x $x
        set placed_y $y
        if {$worst > $reach} {
            set found 0
            for {set radius $step} {$radius <= $limit && !$found} {incr radius $step} {
                for {set offset 0} {$offset < 4 * $radius && !$found} {incr offset $step} {
                    set side [expr {$offset / $radius}]
                    set along [expr {$offset % $radius}]
                    switch $side {
                        0 { set dx [expr {$radius - $along}];  set dy $along }
                        1 { set dx [expr {-$along}];           set dy [expr {$radius - $along}] }
                        2 { set dx [expr {$along - $radius}];  set dy [expr {-$along}] }
                        3 { set dx $along;                     set dy [expr {$along - $radius}] }
                    }
                    lassign [group_places [expr {$x + $dx}] [expr {$y + $dy}] $widths $taken] worst places trial
                    if {$worst <= $reach} {
                        set found 1
                        set placed_x [expr {$x + $dx}]
                        set placed_y [expr {$y + $dy}]
                    }
                }
            }
            if {!$found} {
                error "no place within $spare_move_limit um of point $name holds a group"
            }
            puts $moved_file [format "%-8s %8.2f %8.2f  %8.2f %8.2f  %6.2f" $name [microns $x] [microns $y] \
                [microns $placed_x] [microns $placed_y] [microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
            incr moved
            puts [format "grid point %s moved %.2f um to %.2f %.2f" $name \
                [microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]] [microns $placed_x] [microns $placed_y]]
        }
        set taken $trial
        lappend groups $name $places
    }
}
close $moved_file
summary_line "spare groups" [expr {[llength $groups] / 2}]
summary_line "grid points moved" $moved

# ======================================================================
# Spare cells
# ======================================================================

set spare_insts {}
set gates {}
set enables {}
foreach {group places} $groups {
    set tie_net(lo) [odb::dbNet_create $block "${spare_prefix}${group}_low"]
    set tie_net(hi) [odb::dbNet_create $block "${spare_prefix}${group}_high"]
    set cells {}
    foreach {name master_name tie} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "${spare_prefix}${group}_$name"]
        lassign [dict get $places $name] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set cells $name $inst
        lappend spare_insts $inst
    }
    [[dict get $cells tielo] findITerm L] connect $tie_net(lo)
    [[dict get $cells tiehi] findITerm H] connect $tie_net(hi)

    # The gate's clock output feeds both flip-flops, whose outputs and
    # every other output stay open.
    set gate [dict get $cells gate]
    set gclk [odb::dbNet_create $block "${spare_prefix}${group}_gclk"]
    $gclk setSigType CLOCK
    [$gate findITerm GCLK] connect $gclk
    foreach name {ff0 ff1} {
        [[dict get $cells $name] findITerm CLK] connect $gclk
    }
    foreach {name master_name tie} $spare_cells {
        if {$tie eq "-"} {
            continue
        }
        foreach iterm [[dict get $cells $name] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK ENA}} {
                $iterm connect $tie_net($tie)
            }
        }
    }
    lappend gates $group $gate
    lappend enables [$gate findITerm ENA] $tie_net(lo)
}
global_connect
summary_line "spare cells" [llength $spare_insts]

# ======================================================================
# Clock taps
# ======================================================================

set tree_nets [free_tree_nets]
summary_line "free register tree nets" [llength $tree_nets]

# Arrival at a gate's flip-flops, by corner
proc gate_arrival {gate corner} {
    set times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend times [clock_pin_arrival "[[$iterm getInst] getName]/CLK" $corner]
        }
    }
    mean $times
}

set_propagated_clock [all_clocks]

# The release 1.2 extraction gives the slack of each candidate's ends
# before any tap; the choice itself runs on placement estimates.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPARE_BASE_SPEF)
}
# Nearest tree nets to a gate
proc nearest_nets {gate} {
    global tree_nets spare_tap_candidates
    set box [$gate getBBox]
    set ranked {}
    foreach net $tree_nets {
        lappend ranked [list [sink_distance $net [$box xCenter] [$box yCenter]] $net]
    }
    set nearest {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_tap_candidates - 1}]] {
        lappend nearest [lindex $entry 1]
    }
    return $nearest
}

set tapped {}
foreach net $tree_nets {
    dict set tapped [$net getName] {}
}
set extracted_before {}
proc extracted_slack {net} {
    global extracted_before
    if {![dict exists $extracted_before [$net getName]]} {
        set ends [ends_below $net]
        dict set extracted_before [$net getName] [list [llength $ends] {*}[worst_ends $ends]]
    }
    dict get $extracted_before [$net getName]
}
foreach net $tree_nets {
    extracted_slack $net
}

estimate_parasitics -placement
set arrivals [register_clock_arrivals]
set window {}
foreach corner {slow fast} {
    set times [dict values [dict get $arrivals $corner]]
    dict set window $corner [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# Each gate taps the candidate whose arrival puts its flip-flops nearest
# the register mean inside the spread at both corners, unless the added
# load takes the existing ends on that net below the margins.
set tap_file [open $results_dir/spare_taps.txt w]
puts $tap_file "# Spare clock gate taps, chosen on placement estimates; slack (ps) of the existing ends"
puts $tap_file "# on the tapped net from the release 1.2 extraction. Register spread (min mean max): $window"
puts $tap_file [format "# %-8s %-36s %5s %8s %8s %8s %8s" group net ends hold_ff setup_ss arr_ss arr_ff]
foreach {group gate} $gates {
    set clock_pin [$gate findITerm CLK]
    set best ""
    set best_score 1e18
    foreach net [nearest_nets $gate] {
        set ends [ends_below $net]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        lassign [worst_ends $ends] hold_before setup_before
        set box [$gate getBBox]
        set distance [microns [sink_distance $net [$box xCenter] [$box yCenter]]]
        $clock_pin connect $net
        estimate_parasitics -placement
        lassign [worst_ends $ends] hold_after setup_after
        set score 0.0
        set times {}
        foreach corner {slow fast} {
            lassign [dict get $window $corner] low middle high
            set time [gate_arrival $gate $corner]
            lappend times $time
            set outside [expr {$time < $low ? $low - $time : ($time > $high ? $time - $high : 0.0)}]
            set score [expr {$score + 100.0 * $outside + $spare_mean_weight * abs($time - $middle)}]
        }
        set score [expr {$score + $spare_wire_weight * $distance
                                + 100.0 * max(0.0, $spare_hold_margin - $hold_after)
                                + 100.0 * max(0.0, $spare_setup_margin - $setup_after)
                                + $spare_hold_weight * max(0.0, $hold_before - $hold_after)
                                + $spare_shared_penalty * [llength [dict get $tapped [$net getName]]]}]
        puts [format "tap %s %-28s ends %4d  %5.1f um  ss %6.1f ff %6.1f  hold %6.1f to %6.1f  setup %6.1f to %6.1f  score %8.1f" \
            $group [$net getName] [llength $ends] $distance {*}$times $hold_before $hold_after $setup_before $setup_after $score]
        if {$score < $best_score} {
            set best_score $score
            set best [list $net {*}$times]
        }
    }
    lassign $best net slow fast
    $clock_pin disconnect
    $clock_pin connect $net
    dict lappend tapped [$net getName] $group
    lassign [extracted_slack $net] ends hold setup
    puts $tap_file [format "%-10s %-36s %5d %8.1f %8.1f %8.1f %8.1f" $group [$net getName] $ends $hold $setup $slow $fast]
}
close $tap_file

# A gate whose enable is tied low passes no clock in the timer, so the
# enables are tied only once the taps are chosen.
foreach {enable net} $enables {
    $enable connect $net
}
estimate_parasitics -placement

# ======================================================================
# Unconstrained ends
# ======================================================================

# The spare flip-flops' data pins are tied and have no timing path, so
# they are listed by prefix; any other unconstrained end stops the stage.
lassign [unconstrained_ends $spare_prefix $spare_fix_prefix] spare_ends other_ends
summary_line "unconstrained spare ends" [llength $spare_ends]
summary_line "unconstrained other ends" [llength $other_ends]
if {[llength $other_ends] > 0} {
    error "unconstrained ends outside the spares: [lrange $other_ends 0 9]"
}

# ======================================================================
# Legal places
# ======================================================================

set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend start_insts $inst
    }
}
set locked [lock_placed $start_insts]
detailed_placement
unlock $locked
check_placement -verbose

set spare_moved 0
foreach {group places} $groups {
    foreach {name place} $places {
        lassign $place x y
        if {[[$block findInst "${spare_prefix}${group}_$name"] getLocation] ne [list $x $y]} {
            incr spare_moved
        }
    }
}
summary_line "spare cells moved by legalizing" $spare_moved

set start_moved 0
set start_resized 0
foreach inst $start_insts {
    lassign [dict get $start_cells [$inst getName]] location master orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr start_moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr start_resized
    }
}
summary_line "release 1.2 cells moved" $start_moved
summary_line "release 1.2 cells resized" $start_resized
if {$start_moved + $start_resized > 0} {
    error "release 1.2 cells moved or resized"
}

# ======================================================================
# Routing
# ======================================================================

set rerouted [unroute_changed $pins_before]
write_db $stage_output.placed.odb
write_def $stage_output.placed.def
global_connect
global_route -end_incremental -congestion_report_file $results_dir/5_6_congestion.rpt
summary_line "nets routed again" $rerouted

set start [clock milliseconds]
detailed_route -output_drc $results_dir/5_2_route_drc.rpt -verbose 1
stage_time detailed_route $start
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches, among them the ones that join new pins.
write_stage

define_process_corner -ext_model_index 0 X
extract_corners $stage_output.spef
timing_summary after
timing_reports 5_6_spare_place
