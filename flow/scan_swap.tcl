# ----------------------------------------------------------------------
# scan_swap.tcl   Flip-flops to scan flip-flops, enables on scan_en
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ======================================================================
# Scan twins
# ======================================================================

# dbInst swapMaster refuses masters with more pins, so each flip-flop
# is built anew under its own name on the same nets.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin $db [$inst getMaster]]
    if {$twin eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Every register left must already be a scan flip-flop.
set scan_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_count
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "no scan twin for [$inst getName] ($master)"
    }
}

# ======================================================================
# Clock gates
# ======================================================================

set gates 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne "NULL"} {
            $enable disconnect
        }
        $enable connect $scan_enable
        incr gates
    }
}

# ======================================================================
# Unused tie cells
# ======================================================================

set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

# The new flip-flops still need their supply pins joined.
global_connect

puts "Flip-flops swapped $swapped, scan flip-flops $scan_count, clock gates $gates, tie cells removed $removed"
write_stage
