# ----------------------------------------------------------------------
# detail_place.tcl   Design repair and legal placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
run_hook detail_place

repair_design
detailed_placement
improve_placement -random_seed $placer_seed
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

write_stage
write_verilog $results_dir/place.v
