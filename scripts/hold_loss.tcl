# ----------------------------------------------------------------------
# hold_loss.tcl   Hold slack lost from the routed repair to the layout
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load_corners.tcl]

set_thread_count 4

# ======================================================================
# Inputs
# ======================================================================

set spef  $::env(HOLD_LOSS_SPEF)
set table $::env(HOLD_LOSS_ENDS)
foreach file [list $spef $table] {
    if {![file exists $file]} {
        error "no file at $file"
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set ends {}
set handle [open $table]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        error "unreadable line in $table: $line"
    }
    lappend ends $line
}
close $handle
if {[llength $ends] == 0} {
    error "no ends in $table"
}

# ======================================================================
# Loss of each end
# ======================================================================

# Loss is the routed repair's estimate less the final slack, so a
# positive loss is slack that the estimate promised and the layout lost.
set losses {}
set missing 0
foreach entry $ends {
    lassign $entry name repaired
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    set paths [find_timing_paths -path_delay min -corner fast -to $pin -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        incr missing
        continue
    }
    set final [get_property [lindex $paths 0] slack]
    lappend losses [list [expr {$repaired - $final}] $name $repaired $final]
}
if {$missing > 0} {
    error "$missing ends of $table have no hold path in the layout"
}

set sorted [lsort -real -decreasing -index 0 $losses]
set report [open $stage_output.rpt w]
puts $report "Ends within $hold_loss_limit ps after the routed repair: [llength $losses]"
puts $report [format "Largest loss %.1f ps, median %.1f ps" [lindex $sorted 0 0] \
    [lindex $sorted [expr {[llength $sorted] / 2}] 0]]
puts $report ""
puts $report [format "%-24s %6s" "Loss (ps)" Ends]
foreach {low high} {-1e9 -2 -2 0 0 1 1 2 2 3 3 4 4 6 6 1e9} {
    set count 0
    foreach entry $losses {
        set loss [lindex $entry 0]
        if {$loss >= $low && $loss < $high} {
            incr count
        }
    }
    set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and more" : "$low to $high")}]
    puts $report [format "%-24s %6d" $label $count]
}
puts $report ""
puts $report "Largest losses"
puts $report [format "%8s %9s %8s  %s" Loss Repaired Final End]
foreach entry [lrange $sorted 0 9] {
    lassign $entry loss name repaired final
    puts $report [format "%8.1f %9.1f %8.1f  %s" $loss $repaired $final $name]
}
close $report
puts "hold loss written to $stage_output.rpt"
