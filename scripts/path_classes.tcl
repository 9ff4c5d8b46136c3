# ----------------------------------------------------------------------
# path_classes.tcl   Setup paths and hold cells of a layout by class
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load_corners.tcl]

# The loader takes the flow's thread count. Reports run on four.
set_thread_count 4
set block [ord::get_db_block]

# ======================================================================
# Parasitics
# ======================================================================

# An empty CLASSES_SPEF times a stage database on placement estimates,
# as the tree stage does. The parasitics are read after the constraints,
# as in the finish stage, so that the figures are the flow's own. Sign-off
# reads them first and chooses the port budgets' reference register on them.
#
# CLASSES_SIGNOFF names the parasitics folder of a sign-off run instead,
# which holds one extraction a corner (SS.spef, FF.spef). Each corner reads
# its own, and the constraints are read again after them, as sign-off
# orders it, so that the figures are those of that run.
set spef $::env(CLASSES_SPEF)
set signoff_dir [expr {[info exists ::env(CLASSES_SIGNOFF)] ? $::env(CLASSES_SIGNOFF) : ""}]
if {$signoff_dir ne ""} {
    foreach {corner name} {slow SS fast FF} {
        set file [file join $signoff_dir $name.spef]
        if {![file exists $file]} {
            error "no parasitics at $file"
        }
        read_spef -corner $corner $file
    }
    read_sdc $::env(FUNC_SDC)
    set parasitics "sign-off extraction, [file join $signoff_dir {SS.spef}] and FF.spef"
} elseif {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics $spef
}

set report_name $stage_output.rpt
set paths_name  ${stage_output}_paths.rpt
set report [open $report_name w]
set failures {}

proc line {text} {
    global report
    puts $report $text
}

proc fail {text} {
    global failures
    lappend failures $text
    line "FAIL  $text"
}

line "Layout       $stage_input"
line "Parasitics   $parasitics"
line [format "Worst setup slack, SS   %7.1f ps" [worst_slack -max -corner slow]]
line [format "Worst hold slack, FF    %7.1f ps" [worst_slack -min -corner fast]]
line ""

# ======================================================================
# Cells and pins by kind
# ======================================================================

proc plain {name} {
    string map {\\ ""} $name
}

# A unit is the top-level instance, or a generate block with its
# instance. Registers at the top level belong to the unit top.
proc unit_of {name} {
    set parts [split [plain $name] .]
    if {[llength $parts] == 1} {
        return top
    }
    if {[regexp {^g_\w+\[[0-9]+\]$} [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set cell_kind [dict create]
set flops {}
set srams {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq $sram_master} {
        lappend srams $cell
        dict set cell_kind $name sram
    } else {
        lappend flops $cell
        dict set cell_kind $name flop
    }
}
set gates [get_cells -quiet -filter "ref_name =~ $clock_gate_pattern" *]
foreach cell $gates {
    dict set cell_kind [get_full_name $cell] gate
}

set register_pins {}
set d_pins {}
set si_pins {}
set sram_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
    set kind [dict get $cell_kind [get_full_name [get_property $pin instance]]]
    set name [get_property $pin name]
    if {$kind eq "sram"} {
        lappend sram_pins $pin
    } elseif {$name eq "D"} {
        lappend register_pins $pin
        lappend d_pins $pin
    } elseif {$name eq "SI"} {
        lappend register_pins $pin
        lappend si_pins $pin
    }
}
set gate_pins {}
if {[llength $gates]} {
    set gate_pins [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]
}

set unit_flops [dict create]
set unit_pins  [dict create]
foreach cell $flops {
    dict lappend unit_flops [unit_of [get_full_name $cell]] $cell
}
foreach pin $register_pins {
    dict lappend unit_pins [unit_of [get_full_name [get_property $pin instance]]] $pin
}
set units [lsort [dict keys $unit_flops]]

foreach {label items} [list flip-flops $flops SRAMs $srams "register data pins" $register_pins \
                           "SRAM input pins" $sram_pins units $units] {
    if {[llength $items] == 0} {
        fail "no $label found"
    }
}
line [format "%d flip-flops in %d units, %d SRAMs, %d clock gates" \
    [llength $flops] [llength $units] [llength $srams] [llength $gates]]
line ""

# ======================================================================
# Path classes
# ======================================================================

proc start_kind {pin} {
    global cell_kind
    if {[get_property $pin is_port]} {
        return port
    }
    dict get $cell_kind [get_full_name [get_property $pin instance]]
}

proc end_kind {pin} {
    global cell_kind
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set kind [dict get $cell_kind [get_full_name [get_property $pin instance]]]
    switch $kind {
        sram    { return "SRAM input" }
        gate    { return "clock gate enable" }
        default { return [get_property $pin name] }
    }
}

proc unit_of_pin {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    unit_of [get_full_name [get_property $pin instance]]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from  [start_kind $start]
    set to    [end_kind $end]
    set register_end [expr {$to in {D SI}}]
    if {$from eq "port" && $register_end} {
        return "input port to register"
    }
    if {$from eq "flop" && $to eq "output port"} {
        return "register to output port"
    }
    if {$from eq "sram" && $register_end} {
        return "SRAM output to register"
    }
    if {$from eq "flop" && $to eq "SRAM input"} {
        return "register to SRAM input"
    }
    if {$from eq "flop" && $to eq "clock gate enable"} {
        return "register to clock gate"
    }
    if {$from eq "flop" && $register_end} {
        set start_unit [unit_of_pin $start]
        set end_unit   [unit_of_pin $end]
        if {$start_unit eq $end_unit} {
            return "register to register, $start_unit"
        }
        return "register to register, from $start_unit"
    }
    return "$from to $to"
}

proc units_text {path} {
    set start_unit [unit_of_pin [get_property $path startpoint]]
    set end_unit   [unit_of_pin [get_property $path endpoint]]
    if {$start_unit eq $end_unit} {
        return $start_unit
    }
    return "$start_unit > $end_unit"
}

proc worst_path {delay corner from to} {
    if {[llength $from] == 0 || [llength $to] == 0} {
        return ""
    }
    lindex [find_timing_paths -path_delay $delay -corner $corner -from $from -to $to -group_path_count 1] 0
}

# ======================================================================
# Worst setup endpoints at SS
# ======================================================================

line "Worst 20 setup endpoints, SS"
line [format "%4s %8s  %-36s %-56s %-64s %s" Rank Slack Class Units Startpoint Endpoint]
set rank 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    incr rank
    line [format "%4d %8.1f  %-36s %-56s %-64s %s" $rank [get_property $path slack] \
        [path_class $path] [units_text $path] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
if {$rank < 20} {
    fail "only $rank setup endpoints found"
}
line ""

# Ends by the class of their own worst path
set ends_in_class [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    dict incr ends_in_class [path_class $path]
}

# ======================================================================
# Worst setup path of each class at SS
# ======================================================================

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set classes [list \
    "input port to register"  $inputs $register_pins 1 \
    "register to output port" $flops  $outputs       1 \
    "SRAM output to register" $srams  $register_pins 1 \
    "register to SRAM input"  $flops  $sram_pins     1 \
    "register to clock gate"  $flops  $gate_pins     0 \
    "input port to SRAM"      $inputs $sram_pins     0 \
    "SRAM output to port"     $srams  $outputs       0 \
    "input port to output"    $inputs $outputs       0 \
    "SRAM output to SRAM"     $srams  $sram_pins     0]
foreach unit $units {
    set others {}
    dict for {other pins} $unit_pins {
        if {$other ne $unit} {
            lappend others {*}$pins
        }
    }
    set own {}
    if {[dict exists $unit_pins $unit]} {
        set own [dict get $unit_pins $unit]
    }
    lappend classes "register to register, $unit"      [dict get $unit_flops $unit] $own    0
    lappend classes "register to register, from $unit" [dict get $unit_flops $unit] $others 0
}

set paths_file [open $paths_name w]
line "Worst setup path of each class, SS (Ends: endpoints whose own worst path is of the class)"
line [format "%-50s %8s %6s  %-64s %s" Class Slack Ends Startpoint Endpoint]
set worst_crossing ""
foreach {name from to required} $classes {
    set path [worst_path max slow $from $to]
    set ends 0
    if {[dict exists $ends_in_class $name]} {
        set ends [dict get $ends_in_class $name]
    }
    if {$path eq ""} {
        if {$required} {
            fail "class $name has no path"
        } elseif {$from ne "" && $to ne ""} {
            line [format "%-50s %8s %6d  no path" $name - $ends]
        }
        continue
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [get_property $path slack]
    set end_name [get_full_name $end]
    if {[string match "register to register, from *" $name]} {
        append end_name " ([unit_of_pin $end])"
        if {$worst_crossing eq "" || $slack < [lindex $worst_crossing 0]} {
            set worst_crossing [list $slack $name]
        }
    }
    line [format "%-50s %8.1f %6d  %-64s %s" $name $slack $ends [get_full_name $start] $end_name]

    # The start is given by its cell, because a register's path starts
    # at its clock pin while the path names the output.
    if {[get_property $start is_port]} {
        set start_object [get_ports [get_full_name $start]]
    } else {
        set start_object [get_property $start instance]
    }
    puts $paths_file "Class: $name"
    close $paths_file
    report_checks -path_delay max -corner slow -from $start_object -to $end \
        -fields {slew cap fanout} -digits 1 >> $paths_name
    set paths_file [open $paths_name a]
}
close $paths_file
if {$worst_crossing ne ""} {
    line [format "Worst path across units: %.1f ps, %s" {*}$worst_crossing]
}
line ""

# ======================================================================
# Named groups of endpoints
# ======================================================================

# CLASSES_GROUPS names a file of groups, one a line: a name in quotes and
# the patterns of its endpoint pins. Each group's worst setup path at SS
# is reported, and a group whose patterns match no pin fails the report.
if {[info exists ::env(CLASSES_GROUPS)] && $::env(CLASSES_GROUPS) ne ""} {
    set groups_file [open $::env(CLASSES_GROUPS)]
    line "Worst setup path of each named group, SS (Ends: pins matched)"
    line [format "%-50s %8s %6s  %-64s %s" Group Slack Ends Startpoint Endpoint]
    while {[gets $groups_file group_line] >= 0} {
        if {[regexp {^\s*(#|$)} $group_line]} {
            continue
        }
        set patterns [lassign $group_line group_name]
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $pattern]
        }
        if {[llength $pins] == 0} {
            fail "group $group_name matches no pin"
            continue
        }
        set path [lindex [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1] 0]
        if {$path eq ""} {
            fail "group $group_name has no timed path"
            continue
        }
        line [format "%-50s %8.1f %6d  %-64s %s" $group_name [get_property $path slack] [llength $pins] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $groups_file
    line ""
}

# ======================================================================
# Hold cells
# ======================================================================

# The hold repair names its buffers hold<n>; an ECO adds its prefix.
set hold_pattern {^(eco[0-9]+_)?hold[0-9]+$}

proc is_hold {inst} {
    global hold_pattern
    regexp $hold_pattern [$inst getName]
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc output_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

# Endpoint class of a load pin, or "" for logic to walk through
proc load_class {iterm} {
    global cell_kind
    set name [plain [[$iterm getInst] getName]]
    if {![dict exists $cell_kind $name]} {
        return ""
    }
    set pin [[$iterm getMTerm] getName]
    switch [dict get $cell_kind $name] {
        sram    { return "SRAM input" }
        gate    { return "clock gate enable" }
        default {
            switch $pin {
                D       { return "D pin" }
                SI      { return "scan input (SI)" }
                default { return "register $pin pin" }
            }
        }
    }
}

set hold_cells {}
set heads {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    lappend hold_cells $inst
    set net [input_net $inst]
    set head 1
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [is_hold [$pin getInst]]} {
                set head 0
            }
        }
    }
    if {$head} {
        lappend heads $inst
    }
}
if {[llength $hold_cells] == 0} {
    fail "no cell matches the hold cell pattern $hold_pattern"
}

# A chain is a hold cell whose driver is no hold cell, with the hold
# cells it drives directly or through other hold cells. It serves the
# timing endpoints reached from it, through logic where a hold cell
# drives logic. A chain that serves one class counts there, one that
# serves several counts as mixed.
set cells_by_class  [dict create]
set chains_by_class [dict create]
set logic_by_class  [dict create]
set ends_by_class   [dict create]
set cells_by_master [dict create]
set longest 0
foreach head $heads {
    set members [list $head]
    set queue {}
    foreach net [output_nets $head] {
        lappend queue [list $net 1]
    }
    set index 0
    set seen [dict create]
    set classes_served [dict create]
    set through_logic 0
    while {$index < [llength $queue]} {
        lassign [lindex $queue $index] net direct
        incr index
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
            dict set classes_served "output port" 1
            foreach bterm [$net getBTerms] {
                dict set ends_by_class "output port" [$bterm getName] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set class [load_class $iterm]
            if {$class ne ""} {
                dict set classes_served $class 1
                dict set ends_by_class $class "[$inst getName]/[[$iterm getMTerm] getName]" 1
                continue
            }
            # A hold cell belongs to the chain where only hold cells lie
            # between it and the head.
            set next_direct 0
            if {[is_hold $inst]} {
                if {$direct} {
                    lappend members $inst
                    set next_direct 1
                }
            } else {
                set through_logic 1
            }
            foreach next [output_nets $inst] {
                lappend queue [list $next $next_direct]
            }
        }
    }
    set served [lsort [dict keys $classes_served]]
    if {[llength $served] == 0} {
        set class "no endpoint"
    } elseif {[llength $served] == 1} {
        set class [lindex $served 0]
    } else {
        set class "mixed: [join $served { + }]"
    }
    dict incr cells_by_class $class [llength $members]
    dict incr chains_by_class $class
    dict incr logic_by_class $class $through_logic
    set longest [expr {max($longest, [llength $members])}]
    foreach inst $members {
        dict incr cells_by_master [[$inst getMaster] getName]
    }
}

set counted 0
dict for {class count} $cells_by_class {
    incr counted $count
}
if {$counted != [llength $hold_cells]} {
    fail "hold cells counted in chains $counted, matched [llength $hold_cells]"
}

line "Hold cells by the endpoint class they serve"
line [format "%-44s %7s %7s %14s %10s" Class Cells Chains "Through logic" Endpoints]
foreach class [lsort [dict keys $cells_by_class]] {
    set ends 0
    if {[dict exists $ends_by_class $class]} {
        set ends [dict size [dict get $ends_by_class $class]]
    }
    line [format "%-44s %7d %7d %14d %10s" $class [dict get $cells_by_class $class] \
        [dict get $chains_by_class $class] [dict get $logic_by_class $class] \
        [expr {[string match mixed* $class] ? "-" : $ends}]]
}
line [format "%-44s %7d %7d" Total [llength $hold_cells] [llength $heads]]
line "Longest chain $longest cells"
dict for {master count} $cells_by_master {
    line [format "  %-42s %7d" $master $count]
}
line ""

# The D pins that hold cells serve, by the units at both ends of their
# worst hold path at FF
if {[dict exists $ends_by_class "D pin"]} {
    set served_pins {}
    foreach end [dict keys [dict get $ends_by_class "D pin"]] {
        lappend served_pins [get_pins [plain $end]]
    }
    set unit_pairs [dict create]
    set timed 0
    foreach path [find_timing_paths -path_delay min -corner fast -to $served_pins -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        set start_unit [unit_of_pin [get_property $path startpoint]]
        set end_unit [unit_of_pin [get_property $path endpoint]]
        dict incr unit_pairs "$start_unit > $end_unit"
        incr timed
    }
    if {$timed < [llength $served_pins]} {
        dict set unit_pairs "no timed path" [expr {[llength $served_pins] - $timed}]
    }
    line "D pins served by hold cells, by the units of their worst hold path, FF"
    set shown 0
    set rest 0
    foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $unit_pairs] {
        if {$shown < 12} {
            line [format "  %-60s %6d" $pair $count]
            incr shown
        } else {
            incr rest $count
        }
    }
    line [format "  %-60s %6d" "other pairs" $rest]
    line ""
}

# ======================================================================
# Hold slack at FF by endpoint class
# ======================================================================

set end_classes [list \
    "SRAM input"        $sram_pins \
    "scan input (SI)"   $si_pins \
    "D pin"             $d_pins \
    "output port"       $outputs \
    "clock gate enable" $gate_pins]

# Worst slack and its endpoint for each endpoint class, left out where
# the class has no path
proc worst_by_class {delay corner} {
    global end_classes
    set slacks [dict create]
    foreach {class pins} $end_classes {
        if {[llength $pins] == 0} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1] 0]
        if {$path ne ""} {
            dict set slacks $class [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $slacks
}

proc hold_ends_by_class {} {
    global end_classes routed_hold_margin
    set counts [dict create]
    foreach {class pins} $end_classes {
        if {[llength $pins] == 0} {
            continue
        }
        set below_zero 0
        set below_margin 0
        foreach path [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $routed_hold_margin] {
            incr below_margin
            if {[get_property $path slack] < 0} {
                incr below_zero
            }
        }
        dict set counts $class [list $below_zero $below_margin]
    }
    return $counts
}

set hold_layout [worst_by_class min fast]

# ======================================================================
# SLVT cells by setup slack at SS
# ======================================================================

set slvt_bins [dict create]
foreach cell [get_cells -filter "ref_name =~ *_SL" *] {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        if {[llength [get_pins -quiet -of_objects $cell]]} {
            dict incr slvt_bins "no timed output"
        }
        continue
    }
    foreach {bound label} {50 "below 50 ps" 100 "50 to 100 ps" 200 "100 to 200 ps" 1e9 "200 ps and more"} {
        if {$worst < $bound} {
            dict incr slvt_bins $label
            break
        }
    }
}
line "SLVT cells by the worst setup slack at their outputs, SS"
set slvt_total 0
foreach label {"below 50 ps" "50 to 100 ps" "100 to 200 ps" "200 ps and more" "no timed output"} {
    set count 0
    if {[dict exists $slvt_bins $label]} {
        set count [dict get $slvt_bins $label]
    }
    incr slvt_total $count
    line [format "  %-20s %6d" $label $count]
}
line [format "  %-20s %6d" Total $slvt_total]
line ""

# The hold cells are taken out of a copy in memory, which is never
# written. Both sides of the comparison are timed on placement
# estimates, because the extracted parasitics do not cover the nets
# that the removal joins.
estimate_parasitics -placement
set hold_with [worst_by_class min fast]
set setup_with [worst_by_class max slow]
set hold_names {}
foreach inst $hold_cells {
    lappend hold_names [$inst getName]
}
# With no instance given, remove_buffers would take every buffer.
set removed 0
if {[llength $hold_names]} {
    set cells_before [cell_count]
    remove_buffers [get_cells $hold_names]
    set removed [expr {$cells_before - [cell_count]}]
}
estimate_parasitics -placement
set hold_without [worst_by_class min fast]
set ends_without [hold_ends_by_class]
set setup_without [worst_by_class max slow]
if {$removed == 0} {
    fail "no hold cell could be removed"
}

proc slack_text {slacks class} {
    if {![dict exists $slacks $class]} {
        return -
    }
    format %.1f [lindex [dict get $slacks $class] 0]
}

line "Worst slack by endpoint class: hold at FF, setup at SS (ps)"
line "Hold cells removed $removed of [llength $hold_cells], est. on placement estimates"
line [format "%-20s %7s %7s %7s %7s %7s %7s %7s  %s" Class Hold Hold Hold Ends Ends Setup Setup \
    "Worst hold end without"]
line [format "%-20s %7s %7s %7s %7s %7s %7s %7s" "" layout "est." "est." "" "" "est." "est."]
line [format "%-20s %7s %7s %7s %7s %7s %7s %7s" "" "" with without "< 0" "< $routed_hold_margin" with without]
foreach {class pins} $end_classes {
    if {[llength $pins] == 0} {
        continue
    }
    set end_name -
    if {[dict exists $hold_without $class]} {
        set end_name [lindex [dict get $hold_without $class] 1]
    }
    lassign [dict get $ends_without $class] below_zero below_margin
    line [format "%-20s %7s %7s %7s %7d %7d %7s %7s  %s" $class [slack_text $hold_layout $class] \
        [slack_text $hold_with $class] [slack_text $hold_without $class] $below_zero $below_margin \
        [slack_text $setup_with $class] [slack_text $setup_without $class] $end_name]
}
close $report

# ======================================================================
# Verdict
# ======================================================================

puts "classes written to $report_name and $paths_name"
if {[llength $failures]} {
    foreach text $failures {
        puts "FAIL  $text"
    }
    exit 1
}
