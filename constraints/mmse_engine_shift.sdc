# Scan shift mode constraints

# Shift clock, 200 MHz on the core clock port
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en takes no case analysis here, so that its paths to the scan flip-flops and clock
# gates are timed against its budget. The functional paths are then timed at the shift
# period as well.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical Liberty view only, so its arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Drivers and loads of the tester
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every data port, 2.0 ns outside
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready slot_strobe scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [all_outputs]
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Reset, south edge
# rst_n asserts asynchronously into the reset synchronizer only, so it is bounded to one
# period from the pin and has no hold check. It takes no input delay, which would count
# from the clock tree's latency.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
