# ----------------------------------------------------------------------
# load.tcl   Opens the previous stage's database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

source [file join [file dirname [info script]] stage.tcl]

# ======================================================================
# Database, libraries and constraints
# ======================================================================

foreach lib $slow_libs {
    read_liberty $lib
}

if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design_name
}

set_dont_use $dont_use_cells
read_sdc $::env(FUNC_SDC)

# Repair keeps register outputs within the specification's 32 loads.
set_max_fanout $fanout_limit [current_design]

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which grid analysis needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
run_hook load

# Scan twin of a flip-flop master, or NULL
proc scan_twin {db master} {
    global scan_twins
    set name [$master getName]
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            return [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    return NULL
}

# Worst setup paths by start and end point, one line each
proc write_worst_paths {file_name count} {
    set table [open $file_name w]
    puts $table [format "%9s  %-60s  %s" "Slack" "Startpoint" "Endpoint"]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -unique_paths_to_endpoint] {
        puts $table [format "%9.1f  %-60s  %s" [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
    close $table
}
