# ----------------------------------------------------------------------
# settings_route.tcl   Layout settings after placement
# ----------------------------------------------------------------------

# ======================================================================
# Fast corner
# ======================================================================

# Same groups as the slow corner. The SRAM has a typical view only, so
# both corners read it.
set fast_libs {}
foreach flavour $cell_flavours {
    set vt ${flavour}VT
    foreach group [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                        OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                        SEQ_${vt}_FF_nldm_220123.lib] {
        lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend fast_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

# ======================================================================
# Clock tree
# ======================================================================

# The kit estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M7, so M5's 19 ohm/um is nearer.
set clock_wire_layer    M5
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew      30
set sram_clock_pin      clk
set sram_buffer_gap     0.5

# ======================================================================
# Timing repair
# ======================================================================

set hold_buffer_percent 50

# Hold is repaired once, on global-route parasitics, 12 ps above the
# uncertainty. The tree stage's placement estimate put the SRAM clock pins
# 20 to 35 ps late at FF and padded their inputs.
set routed_hold_margin  12

# Ends within this hold slack (ps) after the routed repair are listed, so
# that their loss to the final layout can be measured.
set hold_loss_limit     20

# ======================================================================
# ECO on the routed database
# ======================================================================

# A top level that times the block flat can read its hold 4 to 6 ps
# worse than the block alone, so the ECO mends hold below 10 ps at FF.
set eco_hold_margin     10

# The ECO also mends setup at SS below this margin. At 45 ps it left the
# interpolator's across adder at 31 ps, under the 40 ps target.
set eco_setup_margin    60

# ======================================================================
# Finish
# ======================================================================

# Fillers only, because decap cells added after routing can break the
# spacing to wires. The placer fills each gap with the threshold flavour
# of its neighbours, and the taps are of the regular one.
set fill_cells          {}
foreach flavour [concat R $cell_flavours] {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set rcx_rules           $platform_dir/rcx_patterns.rules
set final_name          final

# ======================================================================
# Stream
# ======================================================================

set klayout_tech        $platform_dir/KLayout/asap7.lyt
set cell_gds_files      [list $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
foreach flavour $cell_flavours {
    lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
