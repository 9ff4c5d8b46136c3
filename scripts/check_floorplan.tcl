# ----------------------------------------------------------------------
# check_floorplan.tcl   Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$flow_dir/settings.tcl"}]
source $settings_file
source $flow_dir/sram_row.tcl

source [file join [file dirname [info script]] check_results.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core_box [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
                   [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}
# Metal layers of a wire or via shape
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

# Spare cells go by name. Repair cells carry the spare prefix too but are
# logic, so their own prefix is taken out first.
set spare_name_prefix  [expr {[info exists ::env(CHECK_SPARE_PREFIX)] ? $::env(CHECK_SPARE_PREFIX) : ""}]
set repair_name_prefix [expr {[info exists ::env(CHECK_SPARE_FIX_PREFIX)] ? $::env(CHECK_SPARE_FIX_PREFIX) : ""}]
proc starts_with {prefix name} {
    return [string equal -length [string length $prefix] $prefix $name]
}
proc is_spare {name} {
    global spare_name_prefix repair_name_prefix
    if {$spare_name_prefix eq "" || ![starts_with $spare_name_prefix $name]} {
        return 0
    }
    return [expr {$repair_name_prefix eq "" || ![starts_with $repair_name_prefix $name]}]
}
# A metal-only change lists the spare flip-flops and gates it uses, which
# then stand in the chains and on scan_en as every other register does.
set used_spares {}
if {[info exists ::env(CHECK_SPARE_USED)]} {
    set used_file [open $::env(CHECK_SPARE_USED)]
    while {[gets $used_file line] >= 0} {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            dict set used_spares [lindex $line 0] 1
        }
    }
    close $used_file
}
proc is_idle_spare {name} {
    global used_spares
    expr {[is_spare $name] && ![dict exists $used_spares $name]}
}
proc tied_low {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ======================================================================
# Outline and utilization
# ======================================================================

check utilization {
    lassign $core_box x0 y0 x1 y1
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set percent [expr {100.0 * $area / ((double($x1) - $x0) * ($y1 - $y0))}]
    result utilization [expr {$percent >= 50.0 && $percent <= 60.0}] \
        [format "%.1f %% of the core (cells, taps and SRAMs), target 50 to 60" $percent]
}

check aspect {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result aspect [expr {abs($aspect / $die_aspect - 1.0) <= 0.02}] \
        [format "%.3f (die %.2f x %.2f um), target %.2f within 2 %%" $aspect \
            [microns [$die dx]] [microns [$die dy]] $die_aspect]
}

# ======================================================================
# Monitor keep-out
# ======================================================================

set half [expr {round(($keepout_size / 2.0 + $keepout_halo) * $dbu)}]
set center_x [expr {[$die xMin] + round($keepout_x_fraction * [$die dx])}]
set center_y [expr {[$die yMin] + round($keepout_y_fraction * [$die dy])}]
set keepout [list [expr {$center_x - $half}] [expr {$center_y - $half}] \
                  [expr {$center_x + $half}] [expr {$center_y + $half}]]

check keepout-cells {
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend inside [$inst getName]
        }
    }
    result keepout-cells [expr {[llength $inside] == 0}] \
        "[llength $inside] instances in the [format %.1f [microns [expr {2 * $half}]]] um box [lrange $inside 0 2]"
}

check keepout-blockages {
    lassign $keepout x0 y0 x1 y1
    set placement 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set placement 1
        }
    }
    set missing {}
    foreach layer_name $keepout_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name
                && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend missing $layer_name
        }
    }
    result keepout-blockages [expr {$placement && [llength $missing] == 0}] \
        "placement blockage [expr {$placement ? "present" : "missing"}], routing blockages missing on {$missing}"
}

# Supply and signal wires below M5 must stay out of the box.
check keepout-routing {
    set lowest_allowed 5
    set found {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layers [shape_layers $sbox]
                foreach layer_name $layers {
                    if {[regexp {^[MV](\d+)$} $layer_name -> number] && $number < $lowest_allowed
                        && [overlaps $keepout [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                        lappend found "[$net getName] $layer_name"
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                foreach layer_name [shape_layers $box] {
                    if {[regexp {^[MV](\d+)$} $layer_name -> number] && $number < $lowest_allowed
                        && [overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        lappend found "[$net getName] $layer_name"
                    }
                }
            }
        }
    }
    result keepout-routing [expr {[llength $found] == 0}] \
        "[llength $found] wire shapes below M5 in the box [lrange [lsort -unique $found] 0 2]"
}

# ======================================================================
# Pins
# ======================================================================

check pin-edges {
    set wrong {}
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [$bterm getBBox]
        set edge ""
        foreach pattern $input_pins {
            if {[string match $pattern $name]} { set edge west }
        }
        foreach pattern $output_pins {
            if {[string match $pattern $name]} { set edge east }
        }
        foreach pattern $south_pins {
            if {[string match $pattern $name]} { set edge south }
        }
        if {$edge eq ""} {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            lappend wrong "$name (no edge planned)"
            continue
        }
        set on [dict create \
            west  [expr {[$box xMin] == [$die xMin]}] \
            east  [expr {[$box xMax] == [$die xMax]}] \
            south [expr {[$box yMin] == [$die yMin]}]]
        if {![dict get $on $edge]} {
            lappend wrong "$name (not on the $edge edge)"
        }
        incr placed
    }
    result pin-edges [expr {[llength $wrong] == 0 && $placed > 0}] \
        "$placed pins, [llength $wrong] off their edge [lrange $wrong 0 2]"
}

check clock-pin {
    set box [[$block findBTerm $clock_pin] getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    result clock-pin [expr {[$box yMin] == [$die yMin] && $offset <= 0.02}] \
        [format "%s at x %.2f um, %.1f %% of the width from the middle of the south edge" \
            $clock_pin [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {100.0 * $offset}]]
}

# ======================================================================
# SRAM row
# ======================================================================

check sram-row {
    set srams [ordered_srams $block]
    set problems {}
    set previous_east [$die xMin]
    lassign $core_box x0 y0 x1 y1
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst $srams entry $sram_order {
        set box [$inst getBBox]
        set name [lindex $entry 0]
        if {[$inst getOrient] ne [lindex $entry 1]} {
            lappend problems "$name is [$inst getOrient], planned [lindex $entry 1]"
        }
        if {[$box xMin] < $previous_east} {
            lappend problems "$name is out of stream order"
        }
        if {[$box yMax] > $y1 || $y1 - [$box yMax] > $row_height} {
            lappend problems "$name is not flush with the north edge of the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        set clearance [expr {round($macro_halo * $dbu)}]
        lassign $keepout k0 k1 k2 k3
        if {[$box xMax] > $k0 - $clearance && [$box xMin] < $k2 + $clearance} {
            lappend problems "$name stands in the keep-out's x range"
        }
        set previous_east [$box xMax]
    }
    result sram-row [expr {[llength $problems] == 0}] \
        "[llength $srams] SRAMs, [llength $problems] problems [lrange $problems 0 2]"
}

# ======================================================================
# Scan chains
# ======================================================================

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc repeater_inversion {master} {
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return 1
    }
    return -1
}

# Loads behind a net, followed through buffers and inverters, each as
# port or pin with the number of inverters on the way.
proc loads_behind {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            set step [repeater_inversion $master]
            if {$step >= 0} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            } else {
                lappend found [list pin $iterm $inversions]
            }
        }
    }
    return $found
}

check scan-chains {
    set flops {}
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[is_idle_spare [$inst getName]]} {
                incr spare_flops
                continue
            }
            dict set flops [$inst getName] 0
        }
    }
    set problems {}
    set lengths {}
    set traced {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend problems "no $scan_in_port\[$chain\]"
            continue
        }
        set net [$bterm getNet]
        set order {}
        set parity 0
        set end ""
        while {1} {
            set next {}
            foreach load [loads_behind $net] {
                lassign $load kind term inversions
                if {$kind eq "port"} {
                    if {[string match "$scan_out_port\\\[*" [$term getName]]} {
                        set end [$term getName]
                    }
                } elseif {[[$term getMTerm] getName] eq "SI"} {
                    lappend next [list [$term getInst] $inversions]
                }
            }
            if {[llength $next] == 0} {
                break
            }
            if {[llength $next] > 1} {
                lappend problems "chain $chain forks after [llength $order] flip-flops"
                break
            }
            lassign [lindex $next 0] inst inversions
            set parity [expr {$parity + $inversions}]
            if {[dict exists $traced [$inst getName]]} {
                lappend problems "chain $chain loops at [$inst getName]"
                break
            }
            dict set traced [$inst getName] $chain
            lappend order [list [$inst getName] [expr {$parity % 2}]]
            set net [[$inst findITerm QN] getNet]
            incr parity
            if {$net eq "NULL"} {
                break
            }
        }
        if {$end ne "$scan_out_port\[$chain\]"} {
            lappend problems "chain $chain ends at {$end}, not $scan_out_port\[$chain\]"
        }
        lappend lengths [llength $order]
        dict set chains $chain $order
    }
    set chained_spares 0
    foreach name [dict keys $traced] {
        if {[is_idle_spare $name]} {
            incr chained_spares
        }
    }
    if {$chained_spares != 0} {
        lappend problems "$chained_spares spare flip-flops on a chain"
    }
    set unchained [expr {[dict size $flops] - [dict size $traced] + $chained_spares}]
    if {$unchained != 0} {
        lappend problems "$unchained scan flip-flops in no chain"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || $longest > 1.1 * $shortest} {
        lappend problems "lengths $shortest to $longest differ by over 10 %"
    }
    set spares [expr {$spare_name_prefix eq "" ? "" : ", $spare_flops spare flip-flops left out by prefix $spare_name_prefix"}]
    if {[dict size $used_spares] > 0} {
        append spares ", [dict size $used_spares] used spare cells taken as registers and gates"
    }
    result scan-chains [expr {[llength $problems] == 0}] \
        "[llength $lengths] chains of $shortest to $longest flip-flops$spares, [llength $problems] problems [lrange $problems 0 2]"

    # The chain record must give the same order and inversions.
    if {[info exists ::env(CHECK_CHAINS)]} {
        set record [open $::env(CHECK_CHAINS)]
        set recorded {}
        while {[gets $record line] >= 0} {
            if {[string match "#*" $line] || [string trim $line] eq ""} {
                continue
            }
            lassign $line chain position inverted name
            dict lappend recorded $chain [list $name $inverted]
        }
        close $record
        set differences 0
        dict for {chain order} $chains {
            set written [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {}}]
            if {[lmap entry $written {string map {\\ {}} $entry}] ne [lmap entry $order {string map {\\ {}} $entry}]} {
                incr differences
            }
        }
        result scan-record [expr {$differences == 0}] "$differences chains differ from the record"
    }
}

check scan-enable {
    set enables 0
    set inverted 0
    set net [[$block findBTerm $scan_enable_port] getNet]
    foreach load [loads_behind $net] {
        lassign $load kind term inversions
        if {$kind eq "pin" && [[$term getMTerm] getName] eq "SE" && ![is_idle_spare [[$term getInst] getName]]} {
            incr enables
            if {$inversions % 2} {
                incr inverted
            }
        }
    }
    set expected 0
    set tied 0
    set untied {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match $clock_gate_pattern $master]} {
            if {[is_idle_spare [$inst getName]]} {
                if {[tied_low [$inst findITerm SE]]} {
                    incr tied
                } else {
                    lappend untied [$inst getName]
                }
                continue
            }
            incr expected
        }
    }
    set detail "$enables of $expected scan and gate enables on $scan_enable_port, $inverted inverted"
    if {$spare_name_prefix ne ""} {
        append detail ", $tied spare enables tied, listed by prefix $spare_name_prefix," \
            " [llength $untied] not tied low [lrange $untied 0 2]"
    }
    result scan-enable [expr {$enables == $expected && $inverted == 0 && [llength $untied] == 0}] $detail
}

# ======================================================================
# Routing layers
# ======================================================================

check routing-layers {
    set problems {}
    foreach {kind range} [list signal $signal_layers clock $clock_layers] {
        lassign [split $range -] low high
        if {[layer_number $low] < 1 || [layer_number $high] > 7} {
            lappend problems "$kind layers $range leave M1 to M7"
        }
    }
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                foreach layer_name [shape_layers $box] {
                    if {[string match M* $layer_name] && [layer_number $layer_name] > 7} {
                        incr high_wires
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[layer_number [[$box getTechLayer] getName]] > 7} {
                    lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {$high_wires > 0} {
        lappend problems "$high_wires signal wires above M7"
    }
    result routing-layers [expr {[llength $problems] == 0}] \
        "signal $signal_layers, clock $clock_layers, [llength $problems] problems [lrange $problems 0 2]"
}

# ======================================================================
# Spare cells
# ======================================================================

set group_masters {
    ff0    SDFHx1_ASAP7_75t_L
    ff1    SDFHx1_ASAP7_75t_L
    gate   ICGx1_ASAP7_75t_L
    nand0  NAND2x1_ASAP7_75t_L
    nand1  NAND2x1_ASAP7_75t_L
    nor0   NOR2x1_ASAP7_75t_L
    nor1   NOR2x1_ASAP7_75t_L
    aoi22  AOI22x1_ASAP7_75t_L
    oai22  OAI22x1_ASAP7_75t_L
    xor    XOR2x1_ASAP7_75t_L
    inv0   INVx1_ASAP7_75t_L
    inv1   INVx1_ASAP7_75t_L
    buf    BUFx4_ASAP7_75t_L
    dly0   BUFx2_ASAP7_75t_L
    dly1   BUFx2_ASAP7_75t_L
    tielo  TIELOx1_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_L
}
set group_size [expr {[info exists ::env(CHECK_SPARE_GROUP_CELLS)] ? $::env(CHECK_SPARE_GROUP_CELLS) : 17}]
set placed_states {PLACED LOCKED FIRM}
set group_centres {}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {$spare_name_prefix ne ""} {
    # A group is named after its grid cell (c05r1) and is complete with every
    # cell of the list, each of its master and placed.
    check spare-groups {
        if {[dict size $group_masters] != $group_size} {
            error "$group_size cells a group expected, the cell list has [dict size $group_masters]"
        }
        set groups {}
        set unexpected {}
        set spare_count 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![is_spare $name]} {
                continue
            }
            incr spare_count
            set suffix [string range $name [string length $spare_name_prefix] end]
            if {![regexp {^(c[0-9]+r[0-9]+)_([a-z0-9]+)$} $suffix -> group cell] || ![dict exists $group_masters $cell]} {
                lappend unexpected $name
                continue
            }
            dict set groups $group $cell $inst
        }
        set problems {}
        set complete 0
        dict for {group members} $groups {
            set faults {}
            set sum_x 0.0
            set sum_y 0.0
            dict for {cell master} $group_masters {
                if {![dict exists $members $cell]} {
                    lappend faults "$cell absent"
                    continue
                }
                set inst [dict get $members $cell]
                if {[[$inst getMaster] getName] ne $master} {
                    lappend faults "$cell is [[$inst getMaster] getName]"
                }
                if {[$inst getPlacementStatus] ni $placed_states} {
                    lappend faults "$cell is [$inst getPlacementStatus]"
                }
                lassign [centre [$inst getBBox]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            if {[llength $faults] > 0} {
                lappend problems "$group: [join $faults {, }]"
                continue
            }
            incr complete
            dict set group_centres $group [list [expr {$sum_x / $group_size}] [expr {$sum_y / $group_size}]]
        }
        set detail "$complete complete groups of $group_size cells, $spare_count spare cells"
        append detail ", [llength $problems] incomplete groups, [llength $unexpected] unexpected names"
        append detail " [lrange [concat $problems $unexpected] 0 2]"
        result spare-groups [expr {$complete > 0 && [llength $problems] == 0 && [llength $unexpected] == 0}] $detail
    }

    # Manhattan distance from each placed logic cell to the centre of the
    # nearest complete group
    check spare-distance {
        if {![info exists ::env(CHECK_SPARE_DISTANCE)]} {
            error "CHECK_SPARE_DISTANCE is not set"
        }
        if {[dict size $group_centres] == 0} {
            error "no complete spare group"
        }
        set limit $::env(CHECK_SPARE_DISTANCE)
        set centres [dict values $group_centres]
        set logic 0
        set worst -1.0
        set worst_cell ""
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set master_name [$master getName]
            if {[$master isBlock] || [string match FILLER* $master_name] || [string match TAPCELL* $master_name]
                || [$inst getPlacementStatus] ni $placed_states || [is_spare [$inst getName]]} {
                continue
            }
            incr logic
            lassign [centre [$inst getBBox]] x y
            set nearest Inf
            foreach point $centres {
                lassign $point group_x group_y
                set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_cell [$inst getName]
            }
        }
        set worst [microns $worst]
        result spare-distance [expr {$worst <= $limit}] \
            [format "%.1f um from %s to the nearest of %d groups, %d logic cells, limit %s um" \
                $worst $worst_cell [llength $centres] $logic $limit]
    }

    # Keep-out box and SRAM channels are built again from the settings
    # because blockages of an edited DEF may not survive. The blockages that
    # the DEF does hold are checked as well.
    check spare-blockage {
        set halo [expr {round($macro_halo * $dbu)}]
        set areas [list [list keep-out {*}$keepout]]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend areas [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend areas [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
        foreach inst [ordered_srams $block] channel [sram_channels $sram_order] {
            lassign $channel west east
            set box [$inst getBBox]
            set y0 [expr {[$box yMin] - $halo}]
            set y1 [lindex $core_box 3]
            lappend areas [list "channel of [$inst getName]" [expr {[$box xMin] - round($west * $dbu)}] $y0 [$box xMin] $y1]
            lappend areas [list "channel of [$inst getName]" [$box xMax] $y0 [expr {[$box xMax] + round($east * $dbu)}] $y1]
        }
        set spare_count 0
        set blocked {}
        foreach inst [$block getInsts] {
            if {![is_spare [$inst getName]]} {
                continue
            }
            incr spare_count
            set box [$inst getBBox]
            foreach area $areas {
                lassign $area what x0 y0 x1 y1
                if {$x1 > $x0 && [overlaps [list $x0 $y0 $x1 $y1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend blocked "[$inst getName] in $what"
                    break
                }
            }
        }
        result spare-blockage [expr {[llength $blocked] == 0}] \
            "[llength $blocked] of $spare_count spare cells on a blockage, macro or halo [lrange $blocked 0 2]"
    }
}

puts "[expr {$failures == 0 ? "Floorplan check passed" : "Floorplan check failed: $failures"}]"
exit [expr {$failures == 0 ? 0 : 1}]
