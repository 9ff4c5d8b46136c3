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
