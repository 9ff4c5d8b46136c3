# ----------------------------------------------------------------------
# power_grid.tcl   Rails, straps to M9 and SRAM macro grids
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern "^${power_net}\$" -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern "^${ground_net}\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] -extend_to_core_ring
}

# M6 and M8 both run east to west, so M7 straps join them; a direct
# connection would stack vias along the whole length of the straps.
# Vias through V6 and V8 are spread out, because the stock arrays break
# the V6 spacing and the M8 to M9 wire rules of the deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ======================================================================
# SRAM grids
# ======================================================================

# The SRAMs' M4 supply bars are met by M5 straps over each macro.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width [dict get $macro_strap_m5 width] \
    -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
    -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_stage
