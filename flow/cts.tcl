# ----------------------------------------------------------------------
# cts.tcl   Clock tree, SRAM clocks and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement
timing_summary placed
run_hook cts

# ======================================================================
# SRAM clock pins off the tree
# ======================================================================

# The tree builder would balance the SRAMs to the registers, so they get
# a branch of their own once the register tree is built.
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
# SRAM clock branch
# ======================================================================

# The SRAMs get a branch of their own from the clock port, so that their
# pins are clocked ahead of the registers. Each pin has a driver at the
# nearest free site, which lies outside the pin channels, and the drivers
# are fed in clusters through chains of branch buffers.
set branch_master [[ord::get_db] findMaster $sram_branch_buffer]
set span [expr {round($sram_branch_span * $dbu)}]

proc branch_buffer {name feed x y {master ""}} {
    global block branch_master
    if {$master eq ""} {
        set master $branch_master
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer getFirstOutput] connect $net
    if {$feed ne ""} {
        [input_pin $buffer] connect $feed
    }
    return $buffer
}

proc input_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            return $pin
        }
    }
}

# drivers and the head at the port
set drivers {}
set count 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver [branch_buffer clkbuf_sram_$count "" $pin_x $pin_y]
    $iterm connect [[$driver getFirstOutput] getNet]
    lappend drivers $driver
    incr count
}
set clock_net [[$block findBTerm $clock_pin] getNet]
lassign [[$block findBTerm $clock_pin] getFirstPinLocation] found port_x port_y

# The register tree hangs behind a short chain of buffers at its root, so
# that the SRAM branch from the port arrives earlier by the chain's delay.
set tree_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_loads $iterm
    }
}
lassign [centre [[lindex $tree_loads 0] getInst]] root_x root_y
set feed $clock_net
set step 0
foreach master_name $register_tree_delay {
    set buffer [branch_buffer clkbuf_root_delay_$step $feed $root_x $root_y \
                    [[ord::get_db] findMaster $master_name]]
    set feed [[$buffer getFirstOutput] getNet]
    incr step
}
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $feed
}
summary_line "register tree root delay cells" $step

set head [branch_buffer clkbuf_sram_head $clock_net $port_x $port_y]
detailed_placement

# clusters of drivers, single linkage
set reach [expr {$sram_cluster_span * $dbu}]
set clusters {}
foreach driver $drivers {
    lassign [centre $driver] x y
    set joined {}
    set kept {}
    foreach cluster $clusters {
        set near 0
        foreach member $cluster {
            lassign [centre $member] member_x member_y
            if {abs($x - $member_x) + abs($y - $member_y) <= $reach} {
                set near 1
            }
        }
        if {$near} {
            lappend joined {*}$cluster
        } else {
            lappend kept $cluster
        }
    }
    set clusters [concat $kept [list [concat $joined [list $driver]]]]
}

# chains from the head, along the port row and then up to each cluster
lassign [centre $head] head_x head_y
set index 0
foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach driver $cluster {
        lassign [centre $driver] x y
        incr sum_x $x
        incr sum_y $y
    }
    set end_x [expr {$sum_x / [llength $cluster]}]
    set end_y [expr {$sum_y / [llength $cluster]}]
    set along [expr {abs($end_x - $head_x)}]
    set length [expr {$along + abs($end_y - $head_y)}]
    set steps [expr {max(1, int(ceil(double($length) / $span)))}]
    set feed [[$head getFirstOutput] getNet]
    for {set step 1} {$step < $steps} {incr step} {
        set distance [expr {$length * $step / double($steps)}]
        if {$distance <= $along} {
            set x [expr {$head_x + ($end_x >= $head_x ? $distance : -$distance)}]
            set y $head_y
        } else {
            set x $end_x
            set rise [expr {$distance - $along}]
            set y [expr {$head_y + ($end_y >= $head_y ? $rise : -$rise)}]
        }
        set buffer [branch_buffer clkbuf_sram_branch_${index}_$step $feed $x $y]
        set feed [[$buffer getFirstOutput] getNet]
    }
    foreach driver $cluster {
        [input_pin $driver] connect $feed
    }
    summary_line "SRAM branch $index" "[llength $cluster] SRAMs, [expr {$steps - 1}] repeaters"
    incr index
}
global_connect
detailed_placement

# ======================================================================
# Scan order by clock driver
# ======================================================================

# The chains are cut again now that the tree stands, so that neighbours
# share the net on their clock pins and a scan input is launched with
# nearly its own clock. Each chain keeps its length and its ports.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} {
                dict lappend groups [[$iterm getNet] getName] [list $inst {*}[centre $inst]]
            }
        }
    }
}

proc piece_centre {members} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# groups west to east, whole, then cut into chains of today's lengths
set keyed {}
dict for {name members} $groups {
    lappend keyed [list [lindex [piece_centre $members] 0] $members]
}
set sequence {}
foreach entry [lsort -index 0 -integer $keyed] {
    lappend sequence [lindex $entry 1]
}
set total 0
dict for {name members} $groups {
    incr total [llength $members]
}

# In its share a chain climbs through the western pieces and comes back
# down through the eastern ones, snaking through each piece.
set band [expr {round($scan_band_height * $dbu)}]
set synchronizer [reset_synchronizer $block]
set chains {}
set hops_shared 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set need [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
    set pieces {}
    while {$need > 0} {
        set members [lindex $sequence 0]
        if {[llength $members] <= $need} {
            set sequence [lrange $sequence 1 end]
        } else {
            set sequence [lreplace $sequence 0 0 [lrange $members $need end]]
            set members [lrange $members 0 [expr {$need - 1}]]
        }
        lappend pieces [list {*}[piece_centre $members] $members]
        incr need [expr {-[llength $members]}]
    }
    set half [expr {[llength $pieces] / 2}]
    set by_x [lsort -index 0 -integer $pieces]
    set order {}
    foreach piece [lsort -index 1 -integer [lrange $by_x 0 [expr {$half - 1}]]] {
        lappend order {*}[snake [lindex $piece 2] 1 $band]
    }
    foreach piece [lsort -index 1 -integer -decreasing [lrange $by_x $half end]] {
        lappend order {*}[snake [lindex $piece 2] 0 $band]
    }
    lappend chains [clear_chain_end [lmap member $order {lindex $member 0}] $synchronizer]
}

# Each chain keeps the net that feeds its first scan input today, which
# may lie behind port buffers.
proc chain_feed {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[$iterm isInputSignal] && [string match BUF* $master]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    error "no scan input found behind [$net getName]"
}

# The last flip-flop drives scan_out through the buffers that the
# placement left, and the first of them is handed to the new last one.
proc chain_tail {port} {
    set load $port
    set net [$port getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver found before [$port getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $load
        }
        if {![string match BUF* $master]} {
            error "$master [$driver getName] stands before [$port getName]"
        }
        set load [input_pin $driver]
        set net [$load getNet]
    }
}

set feeds {}
set tails {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend feeds [chain_feed [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]]
    lappend tails [chain_tail [$block findBTerm "$scan_out_port\[$chain\]"]]
}

# stitch again and drop the buffers left without loads
set old_nets {}
foreach order $chains {
    foreach inst $order {
        set pin [$inst findITerm SI]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
    }
}
foreach order $chains feed $feeds tail $tails {
    set previous [link_chain $block $feed $order]
    set previous_clock ""
    foreach inst $order {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} {
                if {[$iterm getNet] eq $previous_clock} {
                    incr hops_shared
                }
                set previous_clock [$iterm getNet]
            }
        }
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
}
# A net can go with the driver of another, so each is looked up again.
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
        odb::dbNet_destroy $net
    } elseif {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        remove_dead_driver [$iterm getInst] {BUF* INV*}
    }
}
write_chain_record $results_dir/scan_chains.txt $chains
summary_line "scan hops on one clock net" "$hops_shared of [expr {$total - $scan_chain_count}]"
global_connect

# ======================================================================
# Constraints after the tree
# ======================================================================

set ::clock_tree_built 1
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

# Hold waits for global-route parasitics, which place the SRAM clock
# pins far better than the placement estimate.
set start [clock milliseconds]
set cells_before [cell_count]
repair_timing -setup -skip_pin_swap -setup_margin $setup_repair_margin
summary_line "setup repair cells added" [expr {[cell_count] - $cells_before}]
stage_time repair_setup $start

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
timing_summary repaired
clock_summary repaired
timing_reports 4_cts

write_stage
