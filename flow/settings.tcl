# ----------------------------------------------------------------------
# settings.tcl   Layout settings by stage of the flow
# ----------------------------------------------------------------------

# ======================================================================
# Kit and design
# ======================================================================

set platform_dir   $::env(PLATFORM_DIR)
set design_name    meltwater
set flow_threads   8
set placer_seed    1

# Threshold flavours as in synthesis: the first gives the flip-flops and
# clock gates. The tap cell comes from the regular flavour, which has
# no Liberty here and so stays out of every repair.
set cell_flavours  {L SL}
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach flavour $cell_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs     [list $platform_dir/lef/fakeram_256x128.lef]

# slow corner
set slow_libs {}
foreach flavour $cell_flavours {
    set vt ${flavour}VT
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                        OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                        SEQ_${vt}_SS_nldm_220123.lib] {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

# The kit's bars, the flip-flops without a scan twin, and sequential
# cells of any flavour but the first
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*
                    *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# ======================================================================
# Floorplan
# ======================================================================

set target_utilization  0.55
set die_aspect          1.5
set core_margin         2.16
set frozen_die          {225.99 150.66}
set row_site            asap7sc7p5t
set tracks_script       $platform_dir/openRoad/make_tracks.tcl

# tap cells, counted into the utilization ahead of the tap step
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25.0
set tap_reach           30.0

# ======================================================================
# Macros
# ======================================================================

# SRAMs in stream order, west to east, with their orientation: R0
# faces the pins west, MY faces them east. Names are compared without
# the escapes of the netlist.
set sram_master         fakeram_256x128
set sram_order {
    {u_input_store.u_sram_upper.u_macro              MY}
    {u_input_store.u_sram_lower.u_macro              R0}
    {g_pass[0].u_pass_store.u_sram_even.u_macro      R0}
    {g_pass[0].u_pass_store.u_sram_odd.u_macro       R0}
    {g_pass[1].u_pass_store.u_sram_even.u_macro      MY}
    {g_pass[1].u_pass_store.u_sram_odd.u_macro       R0}
    {g_pass[2].u_pass_store.u_sram_even.u_macro      MY}
    {g_pass[2].u_pass_store.u_sram_odd.u_macro       R0}
}
set pair_channel        14.0
set single_channel      8.0
set macro_halo          2.0

# ======================================================================
# Keep-out for the process and voltage monitor
# ======================================================================

set keepout_size        16.0
set keepout_halo        2.0
set keepout_x_fraction  0.40
set keepout_y_fraction  0.50
set keepout_layers      {M1 M2 M3 M4}

# ======================================================================
# Pins
# ======================================================================

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set input_pins            {s_axis_*}
set output_pins           {m_axis_*}
set south_pins            {clk rst_n scan_en scan_in* scan_out*}
set pin_order_file        flow/pin_order.txt
set clock_pin             clk

# ======================================================================
# Power grid
# ======================================================================

set power_net           VDD
set ground_net          VSS
set rail_width          0.018
set strap_m5            {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set strap_m6            {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set strap_m7            {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
set strap_m8            {width 1.6   spacing 3.8   pitch 10.8 offset 1.0}
set strap_m9            {width 1.6   spacing 3.8   pitch 10.8 offset 1.0}
set macro_strap_m5      {width 0.12  spacing 0.072 pitch 2.16 offset 0.6}
set supply_pin_layer    M9
set v6_cut_pitch        0.078
set v8_cut_pitch        0.114
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ======================================================================
# Scan
# ======================================================================

set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chain_count    8
set scan_out_buffer     BUFx4_ASAP7_75t_L
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set clock_gate_pattern  ICG*
set scan_band_height    4.32

# ======================================================================
# Placement
# ======================================================================

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.60
set timing_paths        20
set fanout_limit        32

# Setup is repaired at placement and after the tree to the release's
# target of 40 ps at SS. Repaired to 0, the placed design's sizing gave
# slack back for area (38.0 to 26.2 ps in one repair) and the routed ECO
# could not win it again on the arithmetic paths.
set setup_repair_margin 40

# ======================================================================
# SRAM clocks
# ======================================================================

# Aim of the SRAM clock pins against the register mean (ps), and the
# window that every pin must lie in. The specification's timing budget
# derives both: the late bound keeps the SRAM inputs' hold, the early one
# the capture registers' hold on read data and the SRAM inputs' setup.
set sram_clock_offset   {slow -110 fast -57}
set sram_clock_window   {slow {-135 -80} fast {-70 -40}}

# The SRAM branch starts with a buffer at the clock port. Drivers within
# the cluster span (um) of each other share a feed, and a feed longer
# than the branch span gets repeaters, because a longer wire costs more
# at FF than a buffer.
set sram_branch_buffer  BUFx12_ASAP7_75t_L
set sram_branch_span    100.0
set sram_cluster_span   60.0

# The register tree hangs behind these buffers, which set the SRAM
# branch's lead. With two, the tree built on the placement repaired to
# its setup target put the latest pin at -36.4 ps at FF, outside the
# window; the third keeps every pin inside it.
set register_tree_delay {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
