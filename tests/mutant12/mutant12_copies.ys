# ----------------------------------------------------------------------
# mutant12_copies.ys   Golden and mutant block with the macros cut out
# ----------------------------------------------------------------------

# golden copy, macros turned into ports, clock gates kept as boxes
read_slang --no-implicit-memories --top meltwater macro_box.v gate_box.v golden/rtl/mw_clock_gate.v golden/rtl/mw_sram.v golden/rtl/mw_delay_line.v golden/rtl/mw_stage_position.v golden/rtl/mw_sort_network.v golden/rtl/mw_input_stream.v golden/rtl/mw_config.v golden/rtl/mw_control.v golden/rtl/mw_input_store.v golden/rtl/mw_interpolator.v golden/rtl/mw_noise_estimator.v golden/rtl/mw_pass_store.v golden/rtl/mw_correction_pass.v golden/rtl/mw_output_stream.v golden/rtl/meltwater.v
hierarchy -top meltwater
proc
flatten
opt_clean
expose -evert t:fakeram_256x128
rename meltwater gold
design -stash golden

# mutant copy
read_slang --no-implicit-memories --top meltwater macro_box.v gate_box.v mutant/rtl/mw_clock_gate.v mutant/rtl/mw_sram.v mutant/rtl/mw_delay_line.v mutant/rtl/mw_stage_position.v mutant/rtl/mw_sort_network.v mutant/rtl/mw_input_stream.v mutant/rtl/mw_config.v mutant/rtl/mw_control.v mutant/rtl/mw_input_store.v mutant/rtl/mw_interpolator.v mutant/rtl/mw_noise_estimator.v mutant/rtl/mw_pass_store.v mutant/rtl/mw_correction_pass.v mutant/rtl/mw_output_stream.v mutant/rtl/meltwater.v
hierarchy -top meltwater
proc
flatten
opt_clean
expose -evert t:fakeram_256x128
rename meltwater gate

design -copy-from golden -as gold gold
write_json -noscopeinfo copies.json
write_rtlil copies.il
