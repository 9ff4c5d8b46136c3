# ----------------------------------------------------------------------
# eco_procs.tcl   Procedures shared by the release 1.2 ECO stages
# ----------------------------------------------------------------------

# ======================================================================
# Nets routed again
# ======================================================================

# Each net's pins and their cells' places and masters
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Every net whose pins differ from those given loses its wires, so that the
# router draws it again; returns the count of such nets
proc unroute_changed {pins_before} {
    global block
    set changed 0
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    return $changed
}

# ======================================================================
# Cells
# ======================================================================

# Locks the placed cells among those given and returns them
proc lock_placed {insts} {
    set locked {}
    foreach inst $insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Gives the ECO's prefix to every cell not named in the dict given, and
# returns those cells
proc prefix_new_cells {names_before} {
    global block prefix
    set renamed {}
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            $inst rename "$prefix[$inst getName]"
            lappend renamed $inst
        }
    }
    return $renamed
}

# ======================================================================
# Timing ends
# ======================================================================

# Unconstrained timing ends as the timer lists them, split into those
# under the prefix given and the rest
proc unconstrained_ends {prefix fix_prefix} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set listed {}
    set other {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning:*" $line]} {
            continue
        }
        if {[string match $prefix* $line] && ![string match $fix_prefix* $line]} {
            lappend listed $line
        } else {
            lappend other $line
        }
    }
    if {[regexp {There are (\d+) unconstrained} $text - count] && $count != [llength $listed] + [llength $other]} {
        error "the timer counts $count unconstrained ends and lists [expr {[llength $listed] + [llength $other]}]"
    }
    list $listed $other
}

# ======================================================================
# Clock tree
# ======================================================================

# Nets of the free register tree, reached from the clock port through
# buffers alone. Nets behind a clock gate carry its enable and the SRAM
# branch holds the SRAM lead, so neither is tapped.
proc free_tree_nets {} {
    global block clock_pin
    set tree_nets {}
    set pending [list [[$block findBTerm $clock_pin] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                    && ![string match clkbuf_sram_* [$inst getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    lappend tree_nets [$output getNet]
                }
            }
        }
    }
    return $tree_nets
}
