# ----------------------------------------------------------------------
# unit_synth.tcl   gatesyn script for the pass 3 store cut
# ----------------------------------------------------------------------

lassign $argv out_dir lib_files dont_use
set rtl_files [lrange $argv 3 end]
set top       mutant95_unit
file mkdir $out_dir

# ======================================================================
# Libraries and design
# ======================================================================

foreach lib $lib_files {
    read_liberty $lib
}
set_dont_use $dont_use
set_thread_count 8

read_rtl -top $top $rtl_files
set_reset_inputs reset

# ======================================================================
# Settings of the block's synthesis
# ======================================================================

# The cut has no constraints of its own, so it is built for area. The
# register and clock gating settings are those of tools/synth.tcl.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
