# ----------------------------------------------------------------------
# scan_stitch.tcl   Eight scan chains ordered by placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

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

set synchronizer [reset_synchronizer $block]
puts "Reset synchronizer first stage: [join $synchronizer {, }]"

# ======================================================================
# Chain order
# ======================================================================

# The flip-flops are cut into vertical strips of equal count, one per
# chain. In its strip a chain climbs the west half and comes back down
# the east half, zigzagging across bands of a few rows.
set band [expr {round($scan_band_height * $dbu)}]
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
    lappend chains [clear_chain_end $order $synchronizer]
}

# ======================================================================
# Scan outputs
# ======================================================================

# The netlist ties scan_out low: its drivers are cut loose and removed
# with the tie cells that fed only them.
set buffer_master [$db findMaster $scan_out_buffer]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set input_net  [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set output_pin [$block findBTerm "$scan_out_port\[$chain\]"]
    set output_net [$output_pin getNet]

    set previous [link_chain $block $input_net $order]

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
global_connect

# The tree stage renews the order and rewrites scan_chains.txt, so the
# order of this stage is kept apart for checks of the placed layout.
write_chain_record $results_dir/scan_chains_placed.txt $chains
file copy -force $results_dir/scan_chains_placed.txt $results_dir/scan_chains.txt

write_stage
