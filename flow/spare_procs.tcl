# ----------------------------------------------------------------------
# spare_procs.tcl   Procedures of the spare stage and its figures
# ----------------------------------------------------------------------

# ======================================================================
# Clock taps
# ======================================================================

# Distance from a point to the nearest sink of a net
proc sink_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set best [expr {min($best, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
        }
    }
    return $best
}

# Data pins of the registers clocked from a net through the tree's
# buffers and gates, spares aside
proc ends_below {net} {
    global spare_prefix
    set ends {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match $spare_prefix* [$inst getName]]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                foreach data [$inst getITerms] {
                    if {[$data isInputSignal] && [[$data getMTerm] getName] ni {CLK clk}} {
                        lappend ends "[$inst getName]/[[$data getMTerm] getName]"
                    }
                }
            } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $ends
}

# Worst hold slack at FF and setup slack at SS over the given ends
proc worst_ends {ends} {
    set pins [get_pins -quiet $ends]
    if {[llength $pins] == 0} {
        return {1e6 1e6}
    }
    set result {}
    foreach {delay corner} {min fast max slow} {
        set worst 1e6
        foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pins \
                          -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend result $worst
    }
    return $result
}
