# ----------------------------------------------------------------------
# list_files.tcl   Kit files for the stream step
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

switch [lindex $argv 0] {
    lefs    { puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs]] }
    gds     { puts [join $cell_gds_files] }
    tech    { puts $klayout_tech }
    default { error "list_files.tcl: lefs, gds or tech" }
}
