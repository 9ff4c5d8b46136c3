# ----------------------------------------------------------------------
# check_results.tcl   Result lines of the layout checks
# ----------------------------------------------------------------------

set failures 0
proc result {name passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# A check that stops with an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: $message"
    }
}
