# ----------------------------------------------------------------------
# scan_chains.tcl   Scan chain order and record
# ----------------------------------------------------------------------

# ======================================================================
# Reset synchronizer
# ======================================================================

# The first stage of the reset synchronizer is the register that rst_n
# reaches through buffers and inverters alone; no chain may end on it.
proc reset_synchronizer {block} {
    set synchronizer {}
    set pending [list [[$block findBTerm rst_n] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend synchronizer [$inst getName]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $synchronizer] == 0} {
        error "no register found behind rst_n"
    }
    return $synchronizer
}

# Swaps the last two flip-flops where a chain would end on the synchronizer
proc clear_chain_end {order synchronizer} {
    if {[[lindex $order end] getName] in $synchronizer} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    return $order
}

# ======================================================================
# Order
# ======================================================================

# Members are {inst x y}. The snake climbs (or descends) bands of a few
# rows and runs across each band in turn.
proc snake {members upward band} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set level [expr {$y / $band}]
        set along [expr {$level % 2 == 0 ? $x : -$x}]
        if {!$upward} {
            set level [expr {-$level}]
            set along [expr {-$along}]
        }
        lappend keyed [list $level $along $member]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Joins each flip-flop's scan input to the net before it, from the feed
# on, and returns the last scan output's net
proc link_chain {block feed order} {
    set previous $feed
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous [$output getNet]
    }
    return $previous
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ======================================================================
# Record
# ======================================================================

# inverted is 1 where a register holds the complement of the bit shifted
# in at scan_in; scan_out gives the last register's QN. Names are those
# of the netlist without escapes.
proc write_chain_record {path chains} {
    global scan_in_port scan_out_port
    set block [ord::get_db_block]
    set report [open $path w]
    puts $report "# chain  position  inverted  flip-flop"
    set chain 0
    foreach order $chains {
        set input_net  [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set output_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
        puts $report [format "# chain %d from %s to %s, %d flip-flops, scan_out inverted %d" $chain \
            [$input_net getName] [$output_net getName] [llength $order] [expr {[llength $order] % 2}]]
        set position 0
        foreach inst $order {
            puts $report [format "%d %5d %d %s" $chain $position [expr {$position % 2}] \
                [string map {\\ {}} [$inst getName]]]
            incr position
        }
        incr chain
    }
    close $report
}

# ======================================================================
# Dead drivers
# ======================================================================

# Removes a cell that drives nothing, then the cells of the given kinds
# that fed only it.
proc remove_dead_driver {inst {feeders {TIE*}}} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [lsearch -glob $feeders $master] >= 0} {
                remove_dead_driver [$iterm getInst] $feeders
            }
        }
    }
}
