# ----------------------------------------------------------------------
# list_libs.tcl   Slow-corner Liberty files of the layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
puts [join $slow_libs]
