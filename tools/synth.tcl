# ----------------------------------------------------------------------
# synth.tcl   gatesyn script for the meltwater block
# ----------------------------------------------------------------------

lassign $argv out_dir sdc_file lib_files lef_files dont_use
set rtl_files [lrange $argv 5 end]
set top       meltwater
file mkdir $out_dir

# ======================================================================
# Libraries and cell choice
# ======================================================================

foreach lib $lib_files {
    read_liberty $lib
}
foreach lef $lef_files {
    read_lef $lef
}
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_dont_use $dont_use

# ======================================================================
# Design and settings
# ======================================================================

set_thread_count 8

read_rtl -top $top $rtl_files
set_reset_inputs rst_n

# Registers keep their names and values one to one, which the sign-off
# comparison of the final netlist with the RTL needs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates come from the RTL alone. Inferred gates would have their
# test enable tied low, so their flip-flops could not shift.
set_clock_gating -off

read_sdc -read_dir /opt/signoff $sdc_file

# ======================================================================
# Synthesis
# ======================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ======================================================================
# Reports
# ======================================================================

report_results                                 > $out_dir/results.rpt
report_estimate -path_count 4                  > $out_dir/estimate.rpt
report_cell_usage                              > $out_dir/cell_usage.rpt
report_checks -group_path_count 10 -format end > $out_dir/timing.rpt
report_checks -path_count 1                   >> $out_dir/timing.rpt
report_wns                                    >> $out_dir/timing.rpt
report_tns                                    >> $out_dir/timing.rpt

# Cells by flavour
set total  0
set flops  0
set gates  0
set macros 0
array set flavour {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr total
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[regexp {^ICG} $master]} {
        incr gates
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
        set vt other
    }
    incr flavour($vt)
}
set slvt [expr {[info exists flavour(SL)] ? $flavour(SL) : 0}]

set report [open $out_dir/cells.rpt w]
puts $report [format "%-12s %8d" cells       $total]
puts $report [format "%-12s %8d" flip-flops  $flops]
puts $report [format "%-12s %8d" clock-gates $gates]
puts $report [format "%-12s %8d" macros      $macros]
foreach vt [lsort [array names flavour]] {
    puts $report [format "%-12s %8d %7.1f%%" "vt-$vt" $flavour($vt) [expr {100.0 * $flavour($vt) / max($total, 1)}]]
}
puts $report [format "%-12s %17.1f%%" slvt-share [expr {100.0 * $slvt / max($total, 1)}]]
close $report
