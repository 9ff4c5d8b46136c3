# ----------------------------------------------------------------------
# meltwater_func.sdc   Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Scan enable is held low in functional mode. A layout run may set the
# environment variable SCAN_ENABLE_FREE to 1 so that hold repair also
# sees the shift paths; sign-off always holds it.
if {![info exists ::env(SCAN_ENABLE_FREE)] || $::env(SCAN_ENABLE_FREE) != 1} {
    set_case_analysis 0 [get_ports scan_en]
}

# ======================================================================
# Drivers, loads and derates
# ======================================================================

# Timing views set INPUT_DRIVER_FREE to 1, or a model counts the driver
# into every arc; sign-off always keeps it.
if {![info exists ::env(INPUT_DRIVER_FREE)] || $::env(INPUT_DRIVER_FREE) != 1} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays take 10% either way
# and its setup and hold times 10% more (55 ps). The timer applies the
# early factor to a hold check and the late one to a setup check.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# ======================================================================
# Port budgets, counted from the mean clock arrival at the registers
# ======================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West input stream
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max 330 $west_inputs
set_input_delay  {*}$outside -min   0 $west_inputs
set_output_delay {*}$outside -max 420 [get_ports s_axis_tready]
set_output_delay {*}$outside -min   0 [get_ports s_axis_tready]

# East output stream
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 420 $east_outputs
set_output_delay {*}$outside -min   0 $east_outputs

# South reset and scan
set south_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 330 $south_inputs
set_input_delay  {*}$outside -min   0 $south_inputs
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]
