# ----------------------------------------------------------------------
# floorplan.tcl   Die, core and rows from the netlist area
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sram_row.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Netlist area
# ======================================================================

# Flip-flops count at the size of their scan twin, because the swap
# comes before placement and the core must hold it.
set cell_area  0.0
set macro_area 0.0
set sram_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $db $master]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            set sram_width  [expr {[$master getWidth] / double($dbu)}]
            set sram_height [expr {[$master getHeight] / double($dbu)}]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set tap      [$db findMaster $tap_master]
set site     [[$db findLib [[[$db findMaster $tap_master] getLib] getName]] findSite $row_site]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_share  [expr {[$tap getWidth] / double($dbu) / $tap_distance}]

# ======================================================================
# Outline
# ======================================================================

# Core area for the target, then a die of the given aspect around it:
# core width = aspect x (core height + 2 margins) - 2 margins.
set core_area [expr {($cell_area + $macro_area) / ($target_utilization - $tap_share)}]
set margin    $core_margin
set core_height [expr {(-(2.0 * $die_aspect - 2.0) * $margin
                        + sqrt(pow((2.0 * $die_aspect - 2.0) * $margin, 2) + 4.0 * $die_aspect * $core_area))
                       / (2.0 * $die_aspect)}]
set die_height [expr {round(($core_height + 2.0 * $margin) / $row_height) * $row_height}]
set die_width  [expr {$die_aspect * $die_height}]

# The SRAM row must fit around the keep-out.
lassign [sram_row_fit $sram_order $sram_width] row_width west_count
if {$die_width < $row_width} {
    puts "Die widened from [format %.2f $die_width] to [format %.2f $row_width] um for the SRAM row"
    set die_height [expr {ceil($row_width / $die_aspect / $row_height) * $row_height}]
    set die_width  [expr {$die_aspect * $die_height}]
}
set die_width [expr {round($die_width / $site_width) * $site_width}]

# The outline was fixed at RTL freeze. The netlist's own outline is still
# printed, so that a later netlist that outgrows it shows.
puts [format "Netlist outline %7.2f x %7.2f um" $die_width $die_height]
lassign $frozen_die die_width die_height

set die_box  [list 0 0 $die_width $die_height]
set core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $row_site
source $tracks_script

# ======================================================================
# Report
# ======================================================================

set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set estimate [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) + 100.0 * $tap_share}]
puts [format "Cell area     %10.1f um2 (flip-flops as scan twins)" $cell_area]
puts [format "Macro area    %10.1f um2" $macro_area]
puts [format "Die           %7.2f x %7.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Core          %7.2f x %7.2f um" $core_width $core_height]
puts [format "Utilization   %10.1f %% with taps (estimate)" $estimate]
puts [format "SRAMs west of the keep-out: %d" $west_count]

write_stage
