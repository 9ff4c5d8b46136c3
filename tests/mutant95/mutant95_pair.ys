# ----------------------------------------------------------------------
# mutant95_pair.ys   Miter of the golden and mutant pass 3 store
# ----------------------------------------------------------------------

# golden copy, macros cut to ports, clock gates kept as boxes
read_slang --top mutant95_unit macro_box.v gate_box.v golden/rtl/mw_clock_gate.v golden/rtl/mw_sram.v golden/rtl/mw_stage_position.v golden/rtl/mw_pass_store.v pass_store_unit.v
hierarchy -top mutant95_unit
proc
flatten
memory -nomap
memory_map
opt_clean
expose -evert t:fakeram_256x128
rename mutant95_unit gold
design -stash golden

# mutant copy
read_slang --top mutant95_unit macro_box.v gate_box.v mutant/rtl/mw_clock_gate.v mutant/rtl/mw_sram.v mutant/rtl/mw_stage_position.v mutant/rtl/mw_pass_store.v pass_store_unit.v
hierarchy -top mutant95_unit
proc
flatten
memory -nomap
memory_map
opt_clean
expose -evert t:fakeram_256x128
rename mutant95_unit gate

# miter over the unit outputs and the macro pins
design -copy-from golden -as gold gold
miter -equiv -flatten -make_assert gold gate pair
hierarchy -top pair
write_rtlil pair.il
