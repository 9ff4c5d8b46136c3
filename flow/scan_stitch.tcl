# ----------------------------------------------------------------------
# scan_stitch.tcl   Eight scan chains ordered by placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ======================================================================
# Scan flip-flops and the reset synchronizer
# ======================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $scan_chain_count} {
    error "only [llength $flops] scan flip-flops for $scan_chain_count chains"
}

# The first stage of the reset synchronizer is the register that rst_n
# reaches through buffers and inverters alone; no chain may end on it.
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
puts "Reset synchronizer first stage: [join $synchronizer {, }]"

# ======================================================================
# Chain order
# ======================================================================

# The flip-flops are cut into vertical strips of equal count, one per
# chain. In its strip a chain climbs the west half and comes back down
# the east half, zigzagging across bands of a few rows.
set band [expr {round($scan_band_height * $dbu)}]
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

set by_x  [lsort -index 1 -integer [lsort -index 2 -integer $flops]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1 $band] \
                      [snake [lrange $strip $half end] 0 $band]]
    set order [lmap member $order {lindex $member 0}]

    if {[[lindex $order end] getName] in $synchronizer} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    lappend chains $order
}

# ======================================================================
# Scan outputs
# ======================================================================

# The netlist ties scan_out low: its drivers are cut loose and removed
# with the tie cells that fed only them.
proc remove_dead_driver {inst} {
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
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                remove_dead_driver [$iterm getInst]
            }
        }
    }
}

set buffer_master [$db findMaster $scan_out_buffer]
# inverted is 1 where a register holds the complement of the bit shifted
# in at scan_in; scan_out gives the last register's QN. Names are those
# of the netlist without escapes.
set report [open $results_dir/scan_chains.txt w]
puts $report "# chain  position  inverted  flip-flop"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set input_net  [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set output_pin [$block findBTerm "$scan_out_port\[$chain\]"]
    set output_net [$output_pin getNet]

    puts $report [format "# chain %d from %s to %s, %d flip-flops, scan_out inverted %d" $chain \
        [$input_net getName] [$output_net getName] [llength $order] [expr {[llength $order] % 2}]]
    set previous $input_net
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        puts $report [format "%d %5d %d %s" $chain $position [expr {$position % 2}] \
            [string map {\\ {}} [$inst getName]]]
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous [$output getNet]
        incr position
    }

    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    lassign [$output_pin getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x [$core yMin]
    $buffer setPlacementStatus PLACED

    puts [format "Chain %d: %d flip-flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect

write_stage
