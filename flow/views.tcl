# ----------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set results_dir $::env(FLOW_RESULTS)
set views_dir   $::env(VIEWS_DIR)
set view        $::env(VIEW)
set_thread_count 4
file mkdir $views_dir/check

# The writers open a view with comment lines that name the program and
# its version. They are dropped, so that a view stays equal when only
# the tool is updated.
proc finish_view {part name} {
    set source [open $part]
    set target [open $name.part w]
    set head 1
    while {[gets $source line] >= 0} {
        if {$head && [regexp {^\s*(#|//|/\*.*\*/\s*$)} $line]} {
            continue
        }
        set head 0
        puts $target $line
    }
    close $source
    close $target
    file delete $part
    file rename -force $name.part $name
}

# ======================================================================
# Corner sessions
# ======================================================================

# One corner a session: with both loaded, the fast view's minimum
# period came out as the slow corner's (876 ps for 515 ps).
proc load_corner {libs} {
    global results_dir
    set ::clock_tree_built 1
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $results_dir/6_finish.odb

    # Parasitics go ahead of the constraints, as sign-off reads them, so
    # that the port budgets count from the same reference register.
    read_spef $results_dir/$::final_name.spef
    read_sdc $::env(FUNC_SDC)
}

switch $view {
    abstract {
        read_db $results_dir/6_finish.odb
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set die   [$block getDieArea]

        # ==============================================================
        # Abstract
        # ==============================================================

        # Every layer in use is blocked over the whole block, as for the
        # SRAMs, because M1 to M7 are full of signal routing and M8 and
        # M9 of the grid.
        write_abstract_lef -bloat_occupied_layers $views_dir/meltwater.lef.raw
        finish_view $views_dir/meltwater.lef.raw $views_dir/meltwater.lef

        # ==============================================================
        # Pin order
        # ==============================================================

        set edge_rank {south 0 east 1 north 2 west 3}
        set pins {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set bpins [$bterm getBPins]
            if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
                error "pin [$bterm getName] has more than one shape"
            }
            set box [lindex [[lindex $bpins 0] getBoxes] 0]
            if {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } else {
                error "pin [$bterm getName] is on no edge of the block"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set along [expr {$edge in {south north} ? $x : $y}]
            lappend pins [list [dict get $edge_rank $edge] $along [$bterm getName] \
                [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y]
        }

        set file [open $views_dir/meltwater_pins.txt.part w]
        puts $file "# name, direction, edge, layer, centre x and y (um); edges south, east, north, west, each by rising x or y"
        foreach pin [lsort -real -index 1 [lsort -dictionary -index 2 $pins]] {
            lassign $pin rank along name direction edge layer x y
            lappend by_edge($rank) [format "%-20s %-6s %-5s %-3s %9.3f %9.3f" \
                $name $direction $edge $layer $x $y]
        }
        foreach rank [lsort -integer [array names by_edge]] {
            puts $file [join $by_edge($rank) \n]
        }
        close $file
        file rename -force $views_dir/meltwater_pins.txt.part $views_dir/meltwater_pins.txt
    }

    slow -
    fast {
        set suffix [dict get {slow ss fast ff} $view]
        load_corner [set ${view}_libs]

        # ==============================================================
        # Timing model
        # ==============================================================

        # INPUT_DRIVER_FREE leaves the driving cell out of the constraints
        # here, since a model that counts it holds it in every arc.
        if {![info exists ::env(INPUT_DRIVER_FREE)] || $::env(INPUT_DRIVER_FREE) != 1} {
            error "the timing views need INPUT_DRIVER_FREE=1"
        }
        write_timing_model -library_name meltwater_$suffix -cell_name meltwater \
            $views_dir/meltwater_$suffix.lib.raw
        finish_view $views_dir/meltwater_$suffix.lib.raw $views_dir/meltwater_$suffix.lib

        # ==============================================================
        # Flat figures for the model check
        # ==============================================================

        # The model holds no derate, since the top derates it as a cell,
        # so the output arrival is taken without. The minimum period
        # keeps the derates, as the model's does.
        with_output_to_variable period_text { report_clock_min_period }
        if {![regexp {period_min = ([0-9.]+)} $period_text -> min_period]} {
            error "no minimum period read"
        }
        unset_timing_derate
        set file [open $views_dir/check/flat_$suffix.txt w]
        puts $file [list min_period $min_period]
        foreach side {max min} {
            set path [find_timing_paths -to [get_ports m_axis_tvalid] -path_delay $side]
            set point [lindex [get_property $path points] end]
            puts $file [list m_axis_tvalid_$side [get_property $point arrival]]
        }
        close $file
    }

    sdc {

        # ==============================================================
        # Constraints
        # ==============================================================

        # Written with the driving cell, as sign-off reads the mode.
        load_corner $slow_libs
        write_sdc $views_dir/meltwater.sdc.raw
        finish_view $views_dir/meltwater.sdc.raw $views_dir/meltwater.sdc
    }

    netlist {
        read_db $results_dir/6_finish.odb

        # ==============================================================
        # Routed netlist
        # ==============================================================

        # Fill, tap and decap cells have supply pins only, and a top
        # times the netlist without them.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {$signals == 0} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views_dir/meltwater.v.part
        file rename -force $views_dir/meltwater.v.part $views_dir/meltwater.v
    }

    default {
        error "unknown view $view"
    }
}
