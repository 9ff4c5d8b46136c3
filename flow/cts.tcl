# ----------------------------------------------------------------------
# cts.tcl   Clock tree, SRAM clocks and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load_corners.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement
timing_summary placed
run_hook cts

# ======================================================================
# SRAM clock pins off the tree
# ======================================================================

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked far from the registers, so they are hung on the register tree
# once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set iterm [$inst findITerm $sram_clock_pin]
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
summary_line "SRAM clock pins taken off" [llength $sram_pins]

# ======================================================================
# Clock tree
# ======================================================================

set start [clock milliseconds]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none
stage_time clock_tree_synthesis $start

# ======================================================================
# SRAM clock buffers
# ======================================================================

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
        lassign [[$inst getFirstOutput] getAvgXY] found x y
        lappend leaf_buffers [list $inst $x $y]
    }
}

set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean [dict values [dict get [register_clock_arrivals] slow]]]

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return ""
}

proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [input_net [$iterm getInst]]
        }
    }
    return ""
}

# Each SRAM gets a copy of the leaf buffer nearest its clock pin, placed
# beside the pin. The copy is fed from that buffer's input net or the
# net one level above, whichever lands nearer the register mean at SS.
set count 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 1e18
    foreach leaf $leaf_buffers {
        lassign $leaf inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }

    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    set macro_box [[$iterm getInst] getBBox]
    set gap [expr {int(($macro_halo + $sram_buffer_gap) * $dbu)}]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
        set x [expr {[$macro_box xMin] - [$master getWidth] - $gap}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer getFirstOutput] connect $net
    $iterm connect $net

    set feed [input_net $nearest]
    set candidates [list $feed]
    set upper [driver_input_net $feed]
    if {$upper ne ""} {
        lappend candidates $upper
    }
    set buffer_input ""
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            set buffer_input $pin
        }
    }
    set chosen ""
    set chosen_gap 1e9
    foreach candidate $candidates {
        $buffer_input connect $candidate
        detailed_placement
        estimate_parasitics -placement
        set gap [expr {[clock_pin_arrival [get_full_name [$iterm getInst]]/$sram_clock_pin slow] - $register_mean}]
        if {abs($gap) < abs($chosen_gap)} {
            set chosen $candidate
            set chosen_gap $gap
        }
        $buffer_input disconnect
    }
    $buffer_input connect $chosen
    puts [format "SRAM %s on %s from %s, %+.1f ps against the register mean" \
        [[$iterm getInst] getName] [$master getName] [$chosen getName] $chosen_gap]
    incr count
}
global_connect
detailed_placement

# ======================================================================
# Constraints after the tree
# ======================================================================

read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set clock_buffers_added 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers_added
    }
}
summary_line "clock buffers" $clock_buffers_added
clock_summary tree
report_clock_skew > $results_dir/4_cts_skew.rpt
report_clock_skew -hold >> $results_dir/4_cts_skew.rpt
timing_summary tree

# ======================================================================
# Timing repair
# ======================================================================

set start [clock milliseconds]
set cells_before [cell_count]
repair_timing -setup -skip_pin_swap
summary_line "setup repair cells added" [expr {[cell_count] - $cells_before}]
stage_time repair_setup $start

set start [clock milliseconds]
set cells_before [cell_count]
repair_timing -hold -skip_pin_swap -max_buffer_percent $hold_buffer_percent \
    -hold_margin $tree_hold_margin
summary_line "hold repair cells added" [expr {[cell_count] - $cells_before}]
stage_time repair_hold $start

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
timing_summary repaired
clock_summary repaired
timing_reports 4_cts

write_stage
