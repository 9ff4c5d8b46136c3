# ----------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook global_place

global_placement -timing_driven -density $place_density -random_seed $placer_seed

write_stage
