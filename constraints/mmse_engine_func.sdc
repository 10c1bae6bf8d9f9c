# Functional mode constraints

# Core clock, 1,228.8 MHz
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical Liberty view only, so its arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Hold scan_en low, since it is static in functional operation. The scan flops'
# SI checks stay timed, so the flow still repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream from the beam DFT block, west edge
set input_stream [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 285 $input_stream
set_input_delay {*}$outside -min 0 $input_stream
set_output_delay {*}$outside -max 285 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream to the layer demapper, east edge
set output_stream [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 325 $output_stream
set_output_delay {*}$outside -min 0 $output_stream
set_input_delay {*}$outside -max 325 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Slot strobe from the radio timing unit, south edge
set_input_delay {*}$outside -max 445 [get_ports slot_strobe]
set_input_delay {*}$outside -min 0 [get_ports slot_strobe]

# Scan ports, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 445 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset, south edge
# rst_n asserts asynchronously into the reset synchronizer only, so it is bounded to one
# period from the pin and has no hold check. It takes no input delay, which would count
# from the clock tree's latency.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
