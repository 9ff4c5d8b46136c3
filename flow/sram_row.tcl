# ----------------------------------------------------------------------
# sram_row.tcl   x budget of the SRAM row
# ----------------------------------------------------------------------

# Channel west of each SRAM and east of it, from the orientations.
# An MY SRAM followed by an R0 one is a facing pair sharing one channel.
# A lone R0 SRAM gets a channel on its west side, a lone MY one on its east.
proc sram_channels {order} {
    global pair_channel single_channel
    set count [llength $order]
    set channels {}
    for {set index 0} {$index < $count} {incr index} {
        set orient [lindex $order $index 1]
        set previous [expr {$index > 0 ? [lindex $order [expr {$index - 1}] 1] : ""}]
        set next [expr {$index < $count - 1 ? [lindex $order [expr {$index + 1}] 1] : ""}]
        set west 0.0
        set east 0.0
        if {$orient eq "R0"} {
            set west [expr {$previous eq "MY" ? $pair_channel : $single_channel}]
        } elseif {$next ne "R0"} {
            set east $single_channel
        }
        lappend channels [list $west $east]
    }
    return $channels
}

# Width taken by SRAMs first..last with their channels.
proc sram_group_width {channels first last width} {
    set total 0.0
    for {set index $first} {$index <= $last} {incr index} {
        lassign [lindex $channels $index] west east
        set total [expr {$total + $west + $width + $east}]
    }
    return $total
}

# Least die width that fits the row around the keep-out, and the number
# of SRAMs that then stand west of it.
proc sram_row_fit {order width} {
    global core_margin keepout_size keepout_halo keepout_x_fraction macro_halo
    set channels [sram_channels $order]
    set count [llength $order]
    set half_box [expr {$keepout_size / 2.0 + $keepout_halo}]
    set best_width 1e9
    set best_split 0
    for {set split 0} {$split <= $count} {incr split} {
        if {$split > 0 && $split < $count
            && [lindex $order [expr {$split - 1}] 1] eq "MY" && [lindex $order $split 1] eq "R0"} {
            continue
        }
        set west [sram_group_width $channels 0 [expr {$split - 1}] $width]
        set east [sram_group_width $channels $split [expr {$count - 1}] $width]
        set west_gap [expr {$split > 0 ? [lindex $channels [expr {$split - 1}] 1] : $macro_halo}]
        set east_gap [expr {$split < $count ? [lindex $channels $split 0] : $macro_halo}]
        set west_clearance [expr {max(0.0, $macro_halo - $west_gap)}]
        set east_clearance [expr {max(0.0, $macro_halo - $east_gap)}]
        set need_west [expr {($core_margin + $west + $west_clearance + $half_box) / $keepout_x_fraction}]
        set need_east [expr {($core_margin + $east + $east_clearance + $half_box) / (1.0 - $keepout_x_fraction)}]
        set need [expr {max($need_west, $need_east)}]
        if {$need < $best_width} {
            set best_width $need
            set best_split $split
        }
    }
    return [list $best_width $best_split]
}

# SRAM instances in the order of the row plan
proc ordered_srams {block} {
    global sram_master sram_order
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend srams $inst
        }
    }
    if {[llength $srams] != [llength $sram_order]} {
        error "found [llength $srams] SRAMs, the row plan has [llength $sram_order]"
    }
    set ordered {}
    foreach entry $sram_order {
        set name [lindex $entry 0]
        set matches {}
        foreach inst $srams {
            if {[string map {\\ {}} [$inst getName]] eq $name} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "SRAM $name matches [llength $matches] instances"
        }
        lappend ordered [lindex $matches 0]
    }
    return $ordered
}
