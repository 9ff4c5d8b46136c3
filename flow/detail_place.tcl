# ----------------------------------------------------------------------
# detail_place.tcl   Design repair, setup repair and legal placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
run_hook detail_place

# Sign-off wants a buffer at every switching port.
buffer_ports -inputs -outputs
repair_design

# Slew repair strings long chains of buffers along nets that fan out
# over an SRAM's pin column. Setup repair undoes them while the logic
# keeps its form; the paths it had to mend are kept for the RTL.
write_worst_paths $results_dir/place_before_repair.rpt $timing_paths
repair_timing -setup -skip_pin_swap -setup_margin $setup_repair_margin

detailed_placement
improve_placement -random_seed $placer_seed
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

write_stage
write_verilog $results_dir/place.v
