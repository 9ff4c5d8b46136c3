# ----------------------------------------------------------------------
# meltwater_shift.sdc   Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ======================================================================
# Drivers, loads and derates
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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
set_input_delay  {*}$outside -max 2000 $west_inputs
set_input_delay  {*}$outside -min    0 $west_inputs
set_output_delay {*}$outside -max 2000 [get_ports s_axis_tready]
set_output_delay {*}$outside -min    0 [get_ports s_axis_tready]

# East output stream
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 2000 $east_outputs
set_output_delay {*}$outside -min    0 $east_outputs

# South reset and scan, with scan_en free so that both the shift and
# the capture paths are timed at this period
set south_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 2000 $south_inputs
set_input_delay  {*}$outside -min    0 $south_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]
