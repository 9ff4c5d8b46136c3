# ----------------------------------------------------------------------
# load_corners.tcl   Opens a stage's database at SS and FF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] stage.tcl]
file delete -force $stage_output.summary

# ======================================================================
# Corners, database and constraints
# ======================================================================

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

read_db $stage_input
set_dont_use $dont_use_cells

# The port budgets follow the mean register arrival once
# ::clock_tree_built is set, which a stage does before it loads.
read_sdc $::env(FUNC_SDC)

# Repair keeps register outputs within the specification's 32 loads.
set_max_fanout $fanout_limit [current_design]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook load

# ======================================================================
# Figures
# ======================================================================

# One line a figure, appended to the stage's summary
proc summary_line {label value {unit ""}} {
    global stage_output
    set line [format "%-34s %12s %s" $label $value $unit]
    puts $line
    set file [open $stage_output.summary a]
    puts $file $line
    close $file
}

proc timing_summary {tag} {
    summary_line "$tag setup WNS, SS" [format %.1f [worst_slack -max -corner slow]] ps
    summary_line "$tag setup TNS, SS" [format %.1f [total_negative_slack -max -corner slow]] ps
    summary_line "$tag hold WNS, FF"  [format %.1f [worst_slack -min -corner fast]] ps
    summary_line "$tag hold TNS, FF"  [format %.1f [total_negative_slack -min -corner fast]] ps
    summary_line "$tag hold WNS, SS"  [format %.1f [worst_slack -min -corner slow]] ps
}

proc timing_reports {tag} {
    global results_dir
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > $results_dir/${tag}_paths_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > $results_dir/${tag}_paths_hold.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -unique_paths_to_endpoint \
        -format end > $results_dir/${tag}_ends_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -unique_paths_to_endpoint \
        -format end > $results_dir/${tag}_ends_hold.rpt
}

# Hold slack at FF of every end within the limit (ps), one end a line
proc write_hold_ends {file limit} {
    set out [open $file w]
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $out
}

# Clock arrival at every register clock pin, by corner. The SRAMs and
# the clock gates are left out, and so are spare flip-flops, whose gate
# has its enable tied low and passes no clock in the timer.
proc register_clock_arrivals {} {
    global sram_master
    set spares [expr {[info exists ::env(SPARE_PREFIX)] ? "$::env(SPARE_PREFIX)*" : ""}]
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master eq $sram_master || [string match ICG* $master]} {
            continue
        }
        if {$spares ne "" && [string match $spares [get_full_name [$pin instance]]]} {
            continue
        }
        foreach corner {slow fast} {
            dict set arrivals $corner $pin [clock_pin_arrival $pin $corner]
        }
    }
    return $arrivals
}

# Mean of early and late rising arrival at a pin
proc clock_pin_arrival {pin corner} {
    mean [clock_rise_arrival [get_pins $pin] $corner]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Register insertion delay and each SRAM against its mean, by corner
proc clock_summary {tag} {
    global sram_master sram_clock_pin sram_clock_window results_dir
    set table [open $results_dir/${tag}_clock.rpt w]
    dict for {corner pins} [register_clock_arrivals] {
        set times [dict values $pins]
        set mean [mean $times]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        summary_line "$tag insertion mean, $corner" [format %.1f $mean] ps
        summary_line "$tag insertion min to max, $corner" [format "%.1f-%.1f" $low $high] ps
        summary_line "$tag register spread, $corner" [format %.1f [expr {$high - $low}]] ps
        puts $table [format "%-5s registers %5d  min %7.1f  mean %7.1f  max %7.1f ps" \
            $corner [llength $times] $low $mean $high]
        set sram_low 1e9
        set sram_high -1e9
        set outside 0
        lassign [dict get $sram_clock_window $corner] window_low window_high
        foreach inst [get_cells -filter "ref_name == $sram_master" *] {
            set arrival [clock_pin_arrival [get_full_name $inst]/$sram_clock_pin $corner]
            set gap [expr {$arrival - $mean}]
            set sram_low  [expr {min($sram_low, $gap)}]
            set sram_high [expr {max($sram_high, $gap)}]
            if {$gap < $window_low || $gap > $window_high} {
                incr outside
            }
            puts $table [format "%-5s sram %-52s %7.1f  against mean %+7.1f ps" \
                $corner [get_full_name $inst] $arrival $gap]
        }
        summary_line "$tag SRAM against mean, $corner" [format "%+.1f to %+.1f" $sram_low $sram_high] ps
        summary_line "$tag SRAMs out of window, $corner" $outside
    }
    close $table
}

# The extraction gives one model at a time, and each corner reads its
# own copy of the result so that hold at FF is not read with slow wires.
proc extract_corners {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc cell_count {} {
    llength [[ord::get_db_block] getInsts]
}

proc stage_time {label start} {
    summary_line "time $label" [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s
}
