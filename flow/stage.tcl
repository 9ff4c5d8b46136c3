# ----------------------------------------------------------------------
# stage.tcl   Stage paths, threads, tool hooks and stage writer
# ----------------------------------------------------------------------

set results_dir  $::env(FLOW_RESULTS)
set stage_input  $::env(FLOW_INPUT)
set stage_output $::env(FLOW_OUTPUT)
set_thread_count $flow_threads

# ======================================================================
# Hooks of the layout tool
# ======================================================================

proc run_hook {name} {
    if {[info procs ::hook_$name] ne ""} {
        ::hook_$name
    }
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# ======================================================================
# Stage output
# ======================================================================

proc write_stage {} {
    global stage_output
    write_db  $stage_output.odb.part
    write_def $stage_output.def
    file rename -force $stage_output.odb.part $stage_output.odb
}

# ======================================================================
# Clock arrival
# ======================================================================

# Early and late rising arrival of clk at a pin, at one scene or at the
# session's only one
proc clock_rise_arrival {pin {scene ""}} {
    set options [list -digits 6]
    if {$scene ne ""} {
        lappend options -scene $scene
    }
    with_output_to_variable text [list report_arrival {*}$options $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no clock arrival read at [get_full_name $pin]"
    }
    list $early $late
}
