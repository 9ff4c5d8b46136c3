# ----------------------------------------------------------------------
# check_cells.tcl   SLVT share and register fanout of a layout
# ----------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

# Limits of the Meltwater-IBP specification, sections 7.1 and 9
set slvt_percent_limit  32.0
set register_load_limit 32

source [file join [file dirname [info script]] check_results.tcl]

# The kit's Liberty files repeat this warning on every flavour.
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(CELLS_DEF)
puts "Layout $::env(CELLS_DEF)"

set block [ord::get_db_block]

# Taps, end caps, fill and decaps carry no logic, and the SRAMs are
# macros, so none of them counts as a standard cell.
proc cell_group {master} {
    set type [$master getType]
    if {[string match BLOCK* $type]} {
        return sram
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        return tap
    }
    if {$type eq "CORE_SPACER"} {
        return fill
    }
    if {[string match CORE* $type]} {
        return cell
    }
    return other
}

# ======================================================================
# SLVT share
# ======================================================================

check slvt-share {
    set counts [dict create cell 0 slvt 0 tap 0 fill 0 sram 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set group [cell_group $master]
        dict incr counts $group
        if {$group eq "cell" && [string match *_SL [$master getName]]} {
            dict incr counts slvt
        }
    }
    set cells [dict get $counts cell]
    if {$cells == 0} {
        error "no standard cells in the layout"
    }
    set percent [expr {100.0 * [dict get $counts slvt] / $cells}]
    result slvt-share [expr {$percent <= $slvt_percent_limit}] \
        [format "%d of %d standard cells SLVT (%.2f %%), limit %.0f %%, not counted: %d taps and end caps, %d fill and decaps, %d SRAMs, %d others" \
            [dict get $counts slvt] $cells $percent $slvt_percent_limit \
            [dict get $counts tap] [dict get $counts fill] [dict get $counts sram] [dict get $counts other]]
}

# ======================================================================
# Register fanout
# ======================================================================

# Registers are found from their Liberty models, so a master without one
# would hide a flip-flop. Such a layout fails the check.
check register-fanout {
    set unmodelled {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        if {[cell_group $master] in {cell sram other} && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
            lappend unmodelled [$master getName]
        }
    }
    if {[llength $unmodelled] > 0} {
        error "masters without a Liberty model: [llength $unmodelled] ([lrange $unmodelled 0 4])"
    }

    set registers [dict create]
    set sram_outputs 0
    set outputs 0
    set unconnected 0
    set over 0
    set worst_loads -1
    set worst_pin ""
    foreach pin [all_registers -output_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[cell_group [$inst getMaster]] ne "cell"} {
            incr sram_outputs
            continue
        }
        dict set registers [$inst getName] [[$inst getMaster] getName]
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr unconnected
            continue
        }
        set loads 0
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                incr loads
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > $register_load_limit} {
            incr over
        }
        if {$loads > $worst_loads} {
            set worst_loads $loads
            set worst_pin "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
        }
    }
    if {[dict size $registers] == 0} {
        error "no flip-flops or latches found"
    }
    result register-fanout [expr {$over == 0}] \
        [format "%d outputs of %d flip-flops and latches, %d over %d loads, worst %d loads at %s, not counted: %d SRAM outputs, %d open outputs" \
            $outputs [dict size $registers] $over $register_load_limit $worst_loads $worst_pin $sram_outputs $unconnected]
}

puts "[expr {$failures == 0 ? "Cell check passed" : "Cell check failed: $failures"}]"
exit [expr {$failures == 0 ? 0 : 1}]
