# ----------------------------------------------------------------------
# views_check.tcl   Hand-off views against the routed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(FLOW_RESULTS)
set views_dir   $::env(VIEWS_DIR)
set check       $::env(VIEW_CHECK)
set_thread_count 4

set failures 0
set report [open $views_dir/check/$check.rpt.part w]

proc outcome {passed text} {
    global failures report
    set line [format "%-4s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
    puts $line
    puts $report $line
    if {!$passed} {
        incr failures
    }
}

# Within 1%, the tolerance of the rebuilt views
proc near {value reference} {
    expr {abs($value - $reference) <= 0.01 * abs($reference)}
}

switch $check {
    abstract {

        # ==============================================================
        # Abstract and pin order against the DEF
        # ==============================================================

        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_lef $views_dir/meltwater.lef
        read_def $results_dir/final.def
        set block  [ord::get_db_block]
        set dbu    [$block getDbUnitsPerMicron]
        set die    [$block getDieArea]
        set master [[ord::get_db] findMaster meltwater]
        if {$master eq "NULL"} {
            error "no macro meltwater in $views_dir/meltwater.lef"
        }

        # size
        outcome [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$master getWidth] == [$die dx] \
                       && [$master getHeight] == [$die dy]}] \
            [format "size %.3f x %.3f um, DEF die %.3f x %.3f um" \
                [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
                [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

        # pins, with their shapes as layer and box in database units
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
        }
        set def_pins {}
        foreach bterm [$block getBTerms] {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
        }
        set differing {}
        foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $def_pins]]] {
            if {![dict exists $lef_pins $name] || ![dict exists $def_pins $name]
                || [dict get $lef_pins $name] ne [dict get $def_pins $name]} {
                lappend differing $name
            }
        }
        outcome [expr {[llength $differing] == 0}] \
            "pins [dict size $lef_pins] in LEF, [dict size $def_pins] in DEF, differing in name, direction, use or shape: [llength $differing] [lrange $differing 0 9]"

        # Metal of the DEF by routing layer: signal wiring, the grid, and
        # the bounds of every instance whose master has shapes on the layer.
        set metal {}
        set routing {}
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] eq "ROUTING"} {
                dict set routing [$layer getName] 1
            }
        }
        proc grow {layer box} {
            upvar metal metal routing routing
            if {![dict exists $routing $layer]} {
                return
            }
            lassign $box x0 y0 x1 y1
            if {[dict exists $metal $layer]} {
                lassign [dict get $metal $layer] a0 b0 a1 b1
                set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                              [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
            }
            dict set metal $layer $box
        }
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $shapes begin $wire
                while {[$shapes next $shape]} {
                    if {![$shape isVia]} {
                        grow [[$shape getTechLayer] getName] \
                            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} {
                        grow [[$sbox getTechLayer] getName] \
                            [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        }
        set master_layers {}
        foreach inst [$block getInsts] {
            set cell [$inst getMaster]
            set name [$cell getName]
            if {![dict exists $master_layers $name]} {
                set layers {}
                foreach box [$cell getObstructions] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
                foreach mterm [$cell getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach box [$mpin getGeometry] {
                            if {[$box getTechLayer] ne "NULL"} {
                                lappend layers [[$box getTechLayer] getName]
                            }
                        }
                    }
                }
                dict set master_layers $name [lsort -unique $layers]
            }
            set bounds [$inst getBBox]
            foreach layer [dict get $master_layers $name] {
                grow $layer [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
            }
        }

        # Each layer's metal must lie inside one obstruction box of it.
        set obstructions {}
        foreach box [$master getObstructions] {
            dict lappend obstructions [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set uncovered {}
        dict for {layer box} $metal {
            lassign $box x0 y0 x1 y1
            set inside 0
            if {[dict exists $obstructions $layer]} {
                foreach cover [dict get $obstructions $layer] {
                    lassign $cover a0 b0 a1 b1
                    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
                        set inside 1
                    }
                }
            }
            if {!$inside} {
                lappend uncovered $layer
            }
        }
        outcome [expr {[llength $uncovered] == 0}] \
            "obstructions on [llength [dict keys $obstructions]] layers cover the DEF's metal on [dict size $metal] routing layers, uncovered: [lsort $uncovered]"

        # Pin order: every signal pin once, on its edge and layer, with
        # its centre, the edges in order and each by rising coordinate.
        set order_file [open $views_dir/meltwater_pins.txt]
        set lines [split [string trimright [read $order_file] \n] \n]
        close $order_file
        set listed {}
        set wrong {}
        set previous {-1 -1e9}
        foreach line $lines {
            if {[string match "#*" $line]} {
                continue
            }
            lassign $line name direction edge layer x y
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [dict exists $listed $name]} {
                lappend wrong $name
                continue
            }
            dict set listed $name 1
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set on_edge [dict get [list \
                south [expr {[$box yMin] == [$die yMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                north [expr {[$box yMax] == [$die yMax]}] west [expr {[$box xMin] == [$die xMin]}]] $edge]
            set rank [lsearch {south east north west} $edge]
            set along [expr {$edge in {south north} ? $x : $y}]
            if {$direction ne [string tolower [$bterm getIoType]] || !$on_edge
                || $layer ne [[$box getTechLayer] getName]
                || abs($x * $dbu - ([$box xMin] + [$box xMax]) / 2.0) > 0.5
                || abs($y * $dbu - ([$box yMin] + [$box yMax]) / 2.0) > 0.5
                || $rank < [lindex $previous 0]
                || ($rank == [lindex $previous 0] && $along < [lindex $previous 1])} {
                lappend wrong $name
            }
            set previous [list $rank $along]
        }
        set signals 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                incr signals
                if {![dict exists $listed [$bterm getName]]} {
                    lappend wrong [$bterm getName]
                }
            }
        }
        outcome [expr {[llength $wrong] == 0 && [dict size $listed] == $signals}] \
            "pin order lists [dict size $listed] of $signals signal pins, wrong or missing: [llength $wrong] [lrange $wrong 0 9]"
    }

    liberty {

        # ==============================================================
        # Timing models against flat timing of the routed block
        # ==============================================================

        # The models stand as one instance in a netlist of their own, as
        # a top reads them, with the clock propagated and the output
        # loaded as the functional constraints load it.
        set netlist $views_dir/check/view_top.v
        set file [open $netlist w]
        puts $file "module view_top (clk, m_axis_tvalid);"
        puts $file "  input clk;"
        puts $file "  output m_axis_tvalid;"
        puts $file "  meltwater u_block (.clk(clk), .m_axis_tvalid(m_axis_tvalid));"
        puts $file "endmodule"
        close $file

        define_corners slow fast
        read_liberty -corner slow $views_dir/meltwater_ss.lib
        read_liberty -corner fast $views_dir/meltwater_ff.lib
        read_verilog $netlist
        link_design view_top
        create_clock -name clk -period 941 [get_ports clk]
        set_propagated_clock [all_clocks]
        set_output_delay 0 -clock clk [get_ports m_axis_tvalid]
        set_load 10 [get_ports m_axis_tvalid]

        foreach corner {slow fast} suffix {ss ff} {
            set flat_file [open $views_dir/check/flat_$suffix.txt]
            set flat [read $flat_file]
            close $flat_file

            with_output_to_variable period_text { report_check_types -min_period -verbose -corner $corner }
            if {![regexp {(-?[0-9.]+)\s+min period} $period_text -> min_period]} {
                error "no minimum period of the $suffix model read"
            }
            set min_period [expr {abs($min_period)}]
            outcome [near $min_period [dict get $flat min_period]] \
                [format "meltwater_%s.lib minimum period %7.2f ps, flat %7.2f ps" \
                    $suffix $min_period [dict get $flat min_period]]

            foreach side {max min} {
                set path [find_timing_paths -to [get_ports m_axis_tvalid] -path_delay $side -corner $corner]
                set point [lindex [get_property $path points] end]
                set arrival [get_property $point arrival]
                set model($suffix,$side) $arrival
                outcome [near $arrival [dict get $flat m_axis_tvalid_$side]] \
                    [format "meltwater_%s.lib clk to m_axis_tvalid, %s, %7.2f ps, flat %7.2f ps" \
                        $suffix $side $arrival [dict get $flat m_axis_tvalid_$side]]
            }
        }

        # The kit's SS cells are well over 1.3 times as slow as its FF.
        set ratio [expr {$model(ss,max) / $model(ff,max)}]
        outcome [expr {$ratio > 1.3}] \
            [format "clk to m_axis_tvalid, SS over FF %.2f, at least 1.30" $ratio]
    }

    default {
        error "unknown check $check"
    }
}

# A failed check leaves its report under another name, so that make
# runs it again.
close $report
if {$failures > 0} {
    file rename -force $views_dir/check/$check.rpt.part $views_dir/check/$check.failed.rpt
    puts "views check $check: $failures failed"
    exit 1
}
file delete $views_dir/check/$check.failed.rpt
file rename -force $views_dir/check/$check.rpt.part $views_dir/check/$check.rpt
