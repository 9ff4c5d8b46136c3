# ----------------------------------------------------------------------
# metal_change.tcl   Flag 6 in spare cells, wiring only
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]
source [file join [file dirname [info script]] settings_metal.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
run_hook metal_change

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ======================================================================
# Start
# ======================================================================

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
summary_line "cells of release 1.4" [dict size $start_cells]

set pins_before [net_pins]
global_route -start_incremental

# ======================================================================
# Plan
# ======================================================================

# Tapped nets by role, cells, flip-flops and moved pins, in plan order
set taps {}
set items {}
set moves {}
set plan_file [open $::env(METAL_PLAN)]
while {[gets $plan_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        tap {
            set nets {}
            foreach name [lrange $fields 2 end] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "plan taps $name, which the database does not hold"
                }
                lappend nets $net
            }
            dict set taps [lindex $fields 1] $nets
        }
        cell - flop {
            lappend items $fields
        }
        move {
            lappend moves [lrange $fields 1 end]
        }
        default {
            error "unknown plan line: $line"
        }
    }
}
close $plan_file

# ======================================================================
# Spare cells
# ======================================================================

# Every spare cell whose outputs are open is free, and a group's gate
# is free while no flip-flop of the group is used.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name] || [string match $spare_fix_prefix* $name]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
            set open 0
        }
    }
    if {$open} {
        dict set free $name 1
    }
}
summary_line "free spare cells" [dict size $free]

proc group_of {name} {
    global spare_prefix
    lindex [split [string range $name [string length $spare_prefix] end] _] 0
}

proc spare_cell {group suffix} {
    global spare_prefix block
    $block findInst "${spare_prefix}${group}_$suffix"
}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

# Nearest pin of a net to a point, in um
proc net_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [centre_um [$iterm getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set px [microns [$box xCenter]]
            set py [microns [$box yCenter]]
            set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
        }
    }
    return $best
}

# Net of a plan name at a cell: the group's tie, the tapped net of the
# role nearest to the cell, or a new net of the change
proc plan_net {name inst} {
    global taps block spare_prefix
    set group [group_of [$inst getName]]
    switch -glob $name {
        @high { return [$block findNet "${spare_prefix}${group}_high"] }
        @low  { return [$block findNet "${spare_prefix}${group}_low"] }
        tap:* {
            lassign [centre_um $inst] x y
            set best ""
            set best_distance 1e18
            foreach net [dict get $taps [string range $name 4 end]] {
                set distance [net_distance $net $x $y]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            return $best
        }
        default {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
    }
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Place of a plan name, for choosing a cell: the tapped role's nets when
# they are local, or the cell that drives a new net; {} where unknown
proc anchor {name} {
    global taps metal_local_taps block
    if {[string match tap:* $name]} {
        set nets [dict get $taps [string range $name 4 end]]
        if {[llength $nets] > $metal_local_taps} {
            return {}
        }
        set driver [[lindex $nets 0] getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        return [centre_um [$driver getInst]]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre_um [$iterm getInst]]
        }
    }
    return {}
}

# Where the cell that takes a new net as input stands
proc load_anchor {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [centre_um [$iterm getInst]]
        }
    }
    return {}
}

# ======================================================================
# Cells and flip-flops
# ======================================================================

set choices [open $results_dir/metal_cells.txt w]
puts $choices "# item  function  spare cell  distance from its anchor (um)"
set used_cells {}
set flops {}
set name_map {}
foreach fields $items {
    lassign $fields type item
    set pins {}
    set near ""
    foreach field [lrange $fields 2 end] {
        if {[regexp {^(\w+)=(.*)$} $field - key value]} {
            dict set pins $key $value
        } else {
            set kind $field
        }
    }
    if {$type eq "flop"} {
        set kind FLOP
        set where [anchor [dict get $pins D]]
    } else {
        set near [dict get $pins near]
        set where [expr {$near eq "Y" ? [load_anchor [dict get $pins Y]] : [anchor [dict get $pins $near]]}]
    }
    if {$where eq ""} {
        error "no anchor for $item"
    }
    lassign $where x y

    # nearest free cell able to serve, a substitute counted farther
    set best ""
    set best_score 1e18
    dict for {name -} $free {
        set group [group_of $name]
        set suffix [string range $name [string length "${spare_prefix}${group}_"] end]
        if {$kind eq "FLOP"} {
            if {$suffix ni {ff0 ff1} || ![dict exists $free "${spare_prefix}${group}_gate"]} {
                continue
            }
            set choice [list $suffix {} {}]
            set cost 0.0
        } else {
            set choice ""
            set cost 0.0
            foreach option [dict get $metal_kinds $kind] {
                if {[lindex $option 0] eq $suffix} {
                    set choice $option
                    break
                }
                set cost $metal_substitute_cost
            }
            if {$choice eq ""} {
                continue
            }
        }
        lassign [centre_um [$block findInst $name]] cx cy
        set score [expr {abs($cx - $x) + abs($cy - $y) + $cost}]
        if {$score < $best_score} {
            set best_score $score
            set best [list $name $choice]
        }
    }
    if {$best eq ""} {
        error "no free spare cell makes $item ($kind)"
    }
    lassign $best name choice
    set inst [$block findInst $name]
    dict unset free $name
    lappend used_cells $name
    puts $choices [format "%-14s %-6s %-26s %6.1f" $item $kind $name $best_score]
    puts [format "choice %-14s %-6s %-26s %6.1f um" $item $kind $name $best_score]

    if {$kind eq "FLOP"} {
        set group [group_of $name]
        set gate [spare_cell $group gate]
        dict unset free [$gate getName]
        foreach other {ff0 ff1} {
            dict unset free "${spare_prefix}${group}_$other"
        }
        lappend used_cells [$gate getName]
        join_pin $inst D [plan_net [dict get $pins D] $inst]
        join_pin $inst QN [plan_net [dict get $pins QN] $inst]
        join_pin $inst SE [plan_net tap:scan_enable $inst]
        join_pin $gate ENA [plan_net [dict get $pins ENA] $gate]
        join_pin $gate SE [plan_net tap:scan_enable $gate]
        lappend flops $item $inst
        dict set name_map [$inst getName] [dict get $pins rtl]
        dict set name_map [$gate getName] [dict get $pins gate]
        continue
    }
    lassign $choice suffix pin_map ties
    foreach {logical physical} $pin_map {
        join_pin $inst $physical [plan_net [dict get $pins $logical] $inst]
    }
    foreach {physical tie} $ties {
        join_pin $inst $physical [plan_net @$tie $inst]
    }
}
close $choices
summary_line "spare cells used" [llength $used_cells]

# ======================================================================
# Moved pins
# ======================================================================

set moved_file [open $results_dir/metal_moved_pins.txt w]
puts $moved_file "# cell  pin  net before  net after"
set moved_count 0
foreach move $moves {
    lassign $move name pin target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "plan moves a pin of $name, which the database does not hold"
    }
    set before [[[$inst findITerm $pin] getNet] getName]
    set net [plan_net $target $inst]
    join_pin $inst $pin $net
    puts $moved_file "$name $pin $before [$net getName]"
    puts "moved $name/$pin from $before to [$net getName]"
    incr moved_count
}

# ======================================================================
# Scan links
# ======================================================================

# Each new flip-flop joins the chain behind the nearest chain flip-flop:
# it takes that one's scan output, and the next scan input takes its own.
proc next_scan_input {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[$iterm isInputSignal] && [string match BUF* $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return ""
}

set synchronizer [reset_synchronizer $block]
set links_file [open $results_dir/metal_scan_links.txt w]
puts $links_file "# flip-flop  behind  scan input moved  distance (um)"
set linked {}
set scan_next {}
foreach {item inst} $flops {
    lassign [centre_um $inst] x y
    set ranked {}
    foreach candidate [$block getInsts] {
        set name [$candidate getName]
        if {![string match SDF* [[$candidate getMaster] getName]] || [string match $spare_prefix* $name]
                || $name in $synchronizer || [dict exists $linked $name]} {
            continue
        }
        lassign [centre_um $candidate] cx cy
        lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
    }
    set best ""
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry best_distance candidate
        set output [$candidate findITerm QN]
        if {[$output getNet] ne "NULL" && [next_scan_input [$output getNet]] ne ""} {
            set best $candidate
            break
        }
    }
    if {$best eq ""} {
        error "no chain flip-flop for [$inst getName]"
    }
    set next_pin [next_scan_input [[$best findITerm QN] getNet]]
    set feed [$next_pin getNet]
    join_pin $inst SI $feed
    set next_name "[[$next_pin getInst] getName]/SI"
    join_pin [$next_pin getInst] SI [[$inst findITerm QN] getNet]
    dict set linked [$best getName] 1
    lappend scan_next [$next_pin getInst]
    puts $links_file [format "%-26s %-50s %-50s %6.1f" [$inst getName] [$best getName] $next_name $best_distance]
    puts $moved_file "$next_name [$feed getName] [[[$inst findITerm QN] getNet] getName]"
    incr moved_count
}
close $links_file
close $moved_file
summary_line "existing pins moved" $moved_count

# Chains as they now stand, from each scan input to its scan output
set chains {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set order {}
    while {[set next_pin [next_scan_input $net]] ne ""} {
        set inst [$next_pin getInst]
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

# Names of the new registers and gates in the RTL, for equivalence
set map_file [open $results_dir/metal_names.txt w]
dict for {name rtl} $name_map {
    puts $map_file "$name $rtl"
}
close $map_file
global_connect

# ======================================================================
# Hold of new ends
# ======================================================================

# The group's delay cells go in series ahead of a new data or scan input
# that the placement estimate puts below the margin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_slack {pin} {
    set worst 1e6
    foreach path [find_timing_paths -path_delay min -corner fast -to [get_pins $pin] \
                      -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Free delay cells nearest to a cell, nearest group first
proc nearest_delays {inst} {
    global free spare_prefix metal_delay_cells
    lassign [centre_um $inst] x y
    set ranked {}
    dict for {name -} $free {
        set suffix [lindex [split $name _] end]
        if {$suffix in $metal_delay_cells} {
            lassign [centre_um [[ord::get_db_block] findInst $name]] cx cy
            lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $name]
        }
    }
    set names {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# Delay cells in series ahead of a pin until its hold slack reaches the
# margin, at most two; returns the slack before and after and the cells
proc mend_hold {inst pin tag} {
    global block free metal_hold_margin used_cells delays_used
    set end "[$inst getName]/$pin"
    set before [hold_slack $end]
    set slack $before
    set added {}
    foreach name [lrange [nearest_delays $inst] 0 1] {
        if {$slack >= $metal_hold_margin} {
            break
        }
        set delay [$block findInst $name]
        set source [[$inst findITerm $pin] getNet]
        set between [odb::dbNet_create $block "flag_${tag}_delay[llength $added]"]
        join_pin $delay A $source
        join_pin $delay Y $between
        join_pin $inst $pin $between
        dict unset free $name
        lappend used_cells $name
        lappend added $name
        incr delays_used
        estimate_parasitics -placement
        set slack [hold_slack $end]
    }
    list $end $before $slack $added
}

set delays_used 0
set hold_file [open $results_dir/metal_hold.txt w]
puts $hold_file "# end  hold slack at FF before and after delay cells (ps, placement estimates)  delay cells"
set ends {}
foreach {item inst} $flops {
    lappend ends $inst D "${item}_d" $inst SI "${item}_si"
}
set index 0
foreach inst $scan_next {
    lappend ends $inst SI "scan_next$index"
    incr index
}
foreach {inst pin tag} $ends {
    lassign [mend_hold $inst $pin $tag] end before slack added
    puts $hold_file [format "%-50s %8.1f %8.1f  %s" $end $before $slack $added]
    puts [format "hold %-50s %8.1f to %8.1f ps  %s" $end $before $slack $added]
}
close $hold_file
summary_line "delay cells used" $delays_used
summary_line "spare cells used with delays" [llength $used_cells]

# ======================================================================
# Unconstrained ends
# ======================================================================

lassign [unconstrained_ends $spare_prefix $spare_fix_prefix] spare_ends other_ends
summary_line "unconstrained spare ends" [llength $spare_ends]
summary_line "unconstrained other ends" [llength $other_ends]
if {[llength $other_ends] > 0} {
    error "unconstrained ends outside the spares: [lrange $other_ends 0 9]"
}

# ======================================================================
# Base layers
# ======================================================================

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        incr changed
    }
}
set changed [expr {$changed + [dict size $start_cells] - [llength [$block getInsts]]}]
summary_line "cells added, moved or resized" $changed
if {$changed != 0} {
    error "the change touched the base layers"
}

# ======================================================================
# Routing
# ======================================================================

set rerouted [unroute_changed $pins_before]
write_db $stage_output.placed.odb
write_def $stage_output.placed.def
global_route -end_incremental -congestion_report_file $results_dir/5_8_congestion.rpt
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
timing_reports 5_8_metal_change
