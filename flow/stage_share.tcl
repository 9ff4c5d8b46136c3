# ----------------------------------------------------------------------
# stage_share.tcl   Share of the period used by each arithmetic stage
# ----------------------------------------------------------------------

# A routed layout is measured on its extracted parasitics, with the clock
# propagated, so the SDC must see the tree before it is read.
set routed [expr {[info exists ::env(STAGE_SHARE_SPEF)] && $::env(STAGE_SHARE_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] load.tcl]

if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_SHARE_SPEF)
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

# Every arithmetic stage's worst path must use at least this share of the
# period at SS, so that no stage is left mostly idle.
set least_share 0.60
set period      [get_property [get_clocks clk] period]

# stage name, then the registers that end its paths
set stages {
    interpolator_vertical_products   {u_interpolator.vertical_low* u_interpolator.vertical_high*}
    interpolator_vertical_sum        {u_interpolator.vertical_sum*}
    interpolator_across_products     {u_interpolator.across_low* u_interpolator.across_high*}
    interpolator_across_sum          {u_interpolator.across_sum*}
    interpolator_diagonal_products   {u_interpolator.diagonal_low* u_interpolator.diagonal_high*}
    interpolator_diagonal_sum        {u_interpolator.quad*}
    noise_differences_and_network    {u_noise_estimator.u_sort.four*}
    noise_network_end                {u_noise_estimator.index_register*}
    output_rounding                  {u_output_stream.m_axis_tdata*}
}
# The derivative's settings give its pass count.
if {![info exists correction_passes]} {
    set correction_passes 3
}
for {set pass 0} {$pass < $correction_passes} {incr pass} {
    set prefix "g_pass\\\[$pass\\\].u_correction_pass"
    lappend stages pass[expr {$pass + 1}]_residual  [list $prefix.residual*]
    lappend stages pass[expr {$pass + 1}]_upsample  [list $prefix.upsampled*]
    lappend stages pass[expr {$pass + 1}]_products  [list $prefix.product_low* $prefix.product_high*]
    lappend stages pass[expr {$pass + 1}]_add_back  [list $prefix.quad_out*]
}

# Late rising clock arrival at the clock pin of a start register
proc launch_arrival {start} {
    set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if {[llength $clock_pin] == 0} {
        error "no clock pin at the start of a stage path: [get_full_name $start]"
    }
    lindex [clock_rise_arrival $clock_pin] 1
}

set report [open $stage_output.rpt w]
set failed 0
foreach {name patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        foreach inst [get_cells -quiet $pattern] {
            set data_pin [get_pins -quiet [get_full_name $inst]/D]
            if {[llength $data_pin]} {
                lappend pins $data_pin
            }
        }
    }
    if {[llength $pins] == 0} {
        set line [format "FAIL  %-34s no registers match %s" $name $patterns]
        incr failed
    } else {
        # The launch clock's insertion delay is not part of the stage.
        set worst [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
        set start [get_property $worst startpoint]
        set arrival [expr {[get_property $worst arrival] - [launch_arrival $start]}]
        set share [expr {$arrival / $period}]
        set verdict [expr {$share >= $least_share ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        set line [format "%-5s %-34s %4d registers  %6.1f ps  %5.1f %%  from %s" $verdict $name \
            [llength $pins] $arrival [expr {100.0 * $share}] [get_full_name $start]]
    }
    puts $line
    puts $report $line
}
close $report

if {$failed} {
    puts "$failed stages use less than [expr {round(100 * $least_share)}]% of the period or could not be measured"
    exit 1
}
puts "every arithmetic stage uses at least [expr {round(100 * $least_share)}]% of the period"
