# ----------------------------------------------------------------------
# picture.tcl   Layout picture from a DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, SRAMs, pins and blockages; the supply wires would hide them.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
