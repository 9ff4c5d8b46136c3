# ----------------------------------------------------------------------
# metal_figures.tcl   Slack of the flag 6 paths and the quad ends
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FIGURES_SPEF)
}

proc worst {delay corner pins} {
    set worst 1e6
    foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set table [open $::env(FIGURES_OUTPUT) w]
puts $table [format "# %-58s %10s %10s" end setup_ss hold_ff]

# ======================================================================
# Ends of the change
# ======================================================================

# Data, scan and enable inputs of the used spare cells, the two status
# bits and the scan inputs behind the new flip-flops
if {[file exists $::env(FIGURES_NAMES)]} {
    set ends {}
    set names [open $::env(FIGURES_NAMES)]
    while {[gets $names line] >= 0} {
        set inst [$block findInst [lindex $line 0]]
        foreach pin {D SI ENA} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend ends "[$inst getName]/$pin"
            }
        }
    }
    close $names
    set links [open $::env(FIGURES_LINKS)]
    while {[gets $links line] >= 0} {
        if {![string match #* $line]} {
            lappend ends [lindex $line 2]
        }
    }
    close $links
    foreach bit {6 38} {
        lappend ends "u_output_stream.m_axis_tdata\[$bit\]\$_DFFE_PP_/D"
    }
    foreach end $ends {
        set pins [get_pins $end]
        puts $table [format "%-60s %10.1f %10.1f" $end [worst max slow $pins] [worst min fast $pins]]
    }
}

# ======================================================================
# Quad ends of the output word, by lane
# ======================================================================

# Setup at SS of the paths from the last pass's quad registers, which
# the change must not lengthen
set quad_pins {}
foreach inst [$block getInsts] {
    if {[string match {g_pass\[2\].u_correction_pass.quad_out\[*} [string map {\\ {}} [$inst getName]]]} {
        lappend quad_pins [get_pins "[$inst getName]/CLK"]
    }
}
if {[llength $quad_pins] == 0} {
    error "no quad registers found"
}
for {set lane 0} {$lane < 4} {incr lane} {
    set pins {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend pins [get_pins "u_output_stream.m_axis_tdata\[[expr {16 * $lane + $bit}]\]\$_DFFE_PP_/D"]
    }
    set worst 1e6
    foreach path [find_timing_paths -path_delay max -corner slow -from $quad_pins -to $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $table [format "%-60s %10.1f %10s" "m_axis_tdata lane $lane from the quad registers" $worst -]
}
close $table
puts "PASS figures written to $::env(FIGURES_OUTPUT)"
