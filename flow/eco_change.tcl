# ----------------------------------------------------------------------
# eco_change.tcl   Functional ECO on the release 1.1 database
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
run_hook eco_change

set cells_before [cell_count]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# ======================================================================
# Fill
# ======================================================================

# The filled database has no free site, so fill leaves now and comes back
# in the finish stage.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
summary_line "fill cells removed" $fill_removed

# Nets whose pins change from here on are routed again at the end.
set pins_before [net_pins]

# The router follows every net whose pins change from here on.
global_route -start_incremental

# ======================================================================
# Plan of the cones
# ======================================================================

proc plan_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "plan names no cell $name"
    }
    return $inst
}

proc plan_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "plan names no net $name"
    }
    return $net
}

proc plan_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# New flip-flops take their scan twin at once, as the floorplan stage did.
set added       {}
set scan_added  {}
set gates_added {}
set clock_pins  {}
set removed     {}
set touched     {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name for $name"
            }
            set twin NULL
            foreach {plain scan} $scan_twins {
                if {[string match ${plain}_* $master_name]} {
                    set twin [$db findMaster [string map [list $plain $scan] $master_name]]
                }
            }
            if {$twin ne "NULL"} {
                set master $twin
            }
            # Names keep the escaped brackets of the synthesized netlist.
            set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
            lappend added $inst
            if {$twin ne "NULL"} {
                lappend scan_added $inst
            } elseif {[string match $clock_gate_pattern [$master getName]]} {
                lappend gates_added $inst
            }
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            lassign $fields - inst_name pin net_name
            set iterm [plan_pin [plan_inst $inst_name] $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect [plan_net $net_name]
            dict set touched $net_name 1
        }
        disconnect {
            lassign $fields - inst_name pin
            set iterm [plan_pin [plan_inst $inst_name] $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
        }
        remove {
            set inst [plan_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    dict set touched [[$iterm getNet] getName] 1
                    $iterm disconnect
                }
            }
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
        clock {
            lassign $fields - inst_name pin source
            lappend clock_pins [list [plan_inst $inst_name] $pin $source]
        }
        default {
            error "unknown plan line: $line"
        }
    }
}
close $plan

# Nets that lost every pin go with their cells.
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr nets_removed
    }
}

summary_line "cells added by the plan" [llength $added]
summary_line "scan flip-flops added" [llength $scan_added]
summary_line "clock gates added" [llength $gates_added]
summary_line "cells removed" [llength $removed]
set removed_file [open $results_dir/eco_removed.txt w]
puts $removed_file "# cell  master, removed from the replaced cones"
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# ======================================================================
# Scan and test enables
# ======================================================================

# Nearest start cell whose master matches the pattern, from a point
proc nearest_start {pattern x y} {
    global block start_cells
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# ======================================================================
# Clocks of the new cells
# ======================================================================

# A flip-flop of a new gate takes the gate's output net.
set tap_gates {}
foreach entry $clock_pins {
    lassign $entry inst pin source
    set iterm [plan_pin $inst $pin]
    if {$source eq "clk"} {
        lappend tap_gates $inst
        continue
    }
    set gate [$block findInst $prefix$source]
    if {$gate eq "NULL"} {
        set gate [plan_inst $source]
    }
    set output [$gate findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$gate getName]_gclk"]
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [$output getNet]
    [$output getNet] setSigType CLOCK
}

# Each new gate is sized for the flip-flops behind it, as the tree stage
# of release 1.1 left its own gates.
foreach inst $added {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach {most master_name} $eco_gate_masters {
        if {$sinks <= $most} {
            break
        }
    }
    $inst swapMaster [$db findMaster $master_name]
}

# ======================================================================
# First places
# ======================================================================

# Each new cell goes to the mean of the cells it shares nets with, the
# tree and scan nets aside, until the places settle. Start cells anchor
# the new ones, and a new gate's clock net keeps its flip-flops together.
set new_cells {}
foreach inst $added {
    dict set new_cells [$inst getName] 1
}

proc neighbour_points {inst} {
    global new_cells
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $new_cells [[$driver getInst] getName]]} {
                continue
            }
        } elseif {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                lappend points [$neighbour getLocation]
            }
        }
    }
    return $points
}

proc settle {cells} {
    set moves {}
    set waiting {}
    foreach inst $cells {
        set points [neighbour_points $inst]
        if {[llength $points] == 0} {
            lappend waiting $inst
            continue
        }
        set sx 0
        set sy 0
        foreach point $points {
            lassign $point x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend moves $inst [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
    }
    foreach {inst x y} $moves {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $waiting
}

# A new cell that drives a start flip-flop's D pin sits beside it, since
# it stands last on a path that release 1.1 timed to that pin.
set anchored {}
set free {}
foreach inst $added {
    set register ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {[dict exists $start_cells [$other getName]] && [[$load getMTerm] getName] eq "D"
                    && [string match SDF* [[$other getMaster] getName]]} {
                set register $other
            }
        }
    }
    if {$register eq ""} {
        lappend free $inst
    } else {
        lassign [$register getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend anchored $inst
    }
}
summary_line "new cells placed at their flip-flop" [llength $anchored]

set unplaced $free
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
    set unplaced [settle $unplaced]
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] new cells have no placed neighbour, such as [[lindex $unplaced 0] getName]"
}
for {set round 0} {$round < $eco_settle_rounds} {incr round} {
    settle $free
}

# The test enables come from the nearest start cell of the same kind.
foreach inst $added {
    set se [$inst findITerm SE]
    if {$se eq "NULL"} {
        continue
    }
    lassign [centre $inst] x y
    set master [[$inst getMaster] getName]
    set pattern [expr {[string match $clock_gate_pattern $master] ? $clock_gate_pattern : "SDF*"}]
    set source [nearest_start $pattern $x $y]
    if {[$se getNet] ne "NULL"} {
        $se disconnect
    }
    $se connect [[$source findITerm SE] getNet]
}

# ======================================================================
# Legal places
# ======================================================================

# Every start cell stays where it is.
proc start_insts {} {
    global block start_cells
    set insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc legalize {} {
    set locked [lock_placed [start_insts]]
    detailed_placement
    unlock $locked
    check_placement -verbose
}
legalize

# ======================================================================
# Clock taps
# ======================================================================

# Arrival at the flip-flops behind a gate, by corner
proc gate_arrival {gate corner} {
    set times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend times [clock_pin_arrival "[[$iterm getInst] getName]/CLK" $corner]
        }
    }
    if {[llength $times] == 0} {
        error "no flip-flop behind [$gate getName]"
    }
    mean $times
}

set tree_nets [free_tree_nets]
summary_line "free register tree nets" [llength $tree_nets]

proc sink_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] cx cy
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
    return $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [register_clock_arrivals]
set window {}
foreach corner {slow fast} {
    set times [dict values [dict get $arrivals $corner]]
    dict set window $corner [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# Each gate taps the tree net, among the nearest ones, whose arrival puts
# its flip-flops inside the register spread and nearest the mean at both
# corners. A leaf net adds the gate to a full leaf and launches late.
set tap_file [open $results_dir/eco_taps.txt w]
puts $tap_file [format "# %-48s %-28s %8s %8s  (register min mean max: %s)" gate net slow fast $window]
foreach gate $tap_gates {
    lassign [centre $gate] x y
    set ranked {}
    foreach net $tree_nets {
        lappend ranked [list [sink_distance $net $x $y] $net]
    }
    set candidates [lrange [lsort -real -index 0 $ranked] 0 [expr {$eco_tap_candidates - 1}]]
    set clock_pin [$gate findITerm CLK]
    set best ""
    set best_score 1e18
    foreach candidate $candidates {
        set net [lindex $candidate 1]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect $net
        estimate_parasitics -placement
        set score 0.0
        set times {}
        foreach corner {slow fast} {
            lassign [dict get $window $corner] low middle high
            set time [gate_arrival $gate $corner]
            lappend times $time
            set outside [expr {$time < $low ? $low - $time : ($time > $high ? $time - $high : 0.0)}]
            set score [expr {$score + 100.0 * $outside + abs($time - $middle)}]
        }
        if {$score < $best_score} {
            set best_score $score
            set best [list $net {*}$times]
        }
    }
    lassign $best net slow fast
    $clock_pin disconnect
    $clock_pin connect $net
    puts $tap_file [format "%-50s %-28s %8.1f %8.1f" [$gate getName] [$net getName] $slow $fast]
}
close $tap_file
estimate_parasitics -placement

# ======================================================================
# Slew and load of the new nets
# ======================================================================

# The copied cones were sized for synthesis estimates. Buffers and sizes
# mend slew and load; a start cell keeps its master and place.
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set locked [lock_placed [start_insts]]
repair_design
unlock $locked
set design_cells [prefix_new_cells $masters_before]
foreach inst $design_cells {
    lappend added $inst
    dict set new_cells [$inst getName] 1
}
set resized 0
foreach inst [start_insts] {
    if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
summary_line "repair_design cells added" [llength $design_cells]
summary_line "start cells resized" $resized
legalize

# ======================================================================
# Scan chains
# ======================================================================

# The flip-flops of each new gate join the chain of the nearest start
# flip-flop, ahead of it, in order of distance along the way.
proc scan_groups {} {
    global scan_added block
    set groups {}
    foreach inst $scan_added {
        set gate [[[$inst findITerm CLK] getNet] getFirstOutput]
        set key [expr {$gate eq "NULL" ? "free" : [[$gate getInst] getName]}]
        dict lappend groups $key $inst
    }
    return $groups
}

set chain_links {}
dict for {key members} [scan_groups] {
    set sx 0
    set sy 0
    foreach inst $members {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    set next [nearest_start SDF* $x $y]
    set feed_pin [$next findITerm SI]
    set feed [$feed_pin getNet]
    $feed_pin disconnect

    # shortest hop first, starting from the cell that feeds the old link
    set driver [$feed getFirstOutput]
    lassign [centre [expr {$driver eq "NULL" ? $next : [$driver getInst]}]] px py
    set order {}
    set left $members
    while {[llength $left] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $left {
            lassign [centre $inst] cx cy
            set distance [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend order $inst
        set left [lreplace $left $best $best]
        lassign [centre $inst] px py
    }
    set tail [link_chain $block $feed $order]
    $feed_pin connect $tail
    lappend chain_links [list $key [llength $order] [$next getName]]
}

set links_file [open $results_dir/eco_scan_links.txt w]
puts $links_file "# gate  flip-flops  inserted ahead of"
foreach link $chain_links {
    puts $links_file [join $link "  "]
}
close $links_file

# Chains as they now stand, from each scan input to its scan output
proc next_on_chain {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[$iterm isInputSignal] && [string match BUF* $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return ""
}

set chains {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set order {}
    while {[set inst [next_on_chain $net]] ne ""} {
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $order] > 20000} {
            error "chain $chain does not end"
        }
    }
    lappend chains $order
    lappend lengths [llength $order]
}
write_chain_record $results_dir/scan_chains.txt $chains
summary_line "chain lengths" [join $lengths /]

# ======================================================================
# Routing
# ======================================================================

set rerouted [unroute_changed $pins_before]
write_db $stage_output.placed.odb
write_def $stage_output.placed.def
global_connect
global_route -end_incremental -congestion_report_file $results_dir/5_4_congestion.rpt
summary_line "nets routed again" $rerouted
summary_line "cells after the change" [cell_count]

# The finish stage counts the router's violations from this report.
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
timing_reports 5_4_eco_change
