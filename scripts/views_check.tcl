# Port slacks of the macro inside its port-register wrapper

set corner $::env(CORNER)
set model $::env(MODEL)
source [file dirname [info script]]/../flow/kit.tcl
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}

# Read the macro as its Liberty view, or flat as its netlist and parasitics
if {$model eq "liberty"} {
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design mmse_engine_wrapper
} else {
  read_liberty $::sram_lib
  read_verilog $::env(FLAT_NETLIST)
  link_design mmse_engine_wrapper
  read_spef $::env(FLAT_SPEF)
}
puts "views_check: $corner, macro read as $model"

# Take the insertion delay from the hand-off constraints of this corner
# The budgets count from the mean clock arrival at the macro's registers, and each hand-off
# file names the register nearest that mean with its early and late arrival.
set handle [open $::env(HANDOFF_SDC)]
set header [read $handle]
close $handle
if {![regexp {# Reference register (\S+): (-?[0-9.]+) ps early, (-?[0-9.]+) ps late\.} $header -> register early late]} {
  puts "views_check: FAIL, no reference register in $::env(HANDOFF_SDC)"
  exit 1
}
set insertion [expr {($early + $late) / 2.0}]
puts [format "views_check: insertion delay %.1f ps, midway between %s and %s ps at %s" $insertion $early $late $register]

# Clock the macro pin at zero and the port flops one insertion delay later
# The latency set on the flops' clock pins replaces the propagated arrival there.
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set port_flops [get_cells {in_* out_*}]
set_clock_latency $insertion [get_pins -of_objects $port_flops -filter "name == CLK"]

# Apply the on-chip variation of the project's constraints
# The macro cell takes the same derates, because the views' clock-to-output arcs were
# found to carry none (scan_out[2] at SS, 410.4 ps early and 430.0 ps late against 389.1
# and 450.0 flat). Their setup and hold arcs already hold the derated paths, and a cell
# delay derate leaves check arcs alone.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$model eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
}

# Hold scan_en low and leave rst_n without a hold check, as the project's constraints do
set_case_analysis 0 [get_pins in_scan_en/QN]
set_false_path -hold -from [get_cells in_rst_n]

# Write the setup and hold slack at every macro port
set handle [open $::env(OUT) w]
set count 0
foreach flop [get_cells $port_flops] {
  set name [get_full_name $flop]
  set pin [get_pins $name/[expr {[string match in_* $name] ? "QN" : "D"}]]
  set port [regsub {_([0-9]+)$} [string range $name [string first _ $name]+1 end] {[\1]}]
  puts $handle "port $port [get_property $pin slack_max] [get_property $pin slack_min]"
  incr count
}
close $handle
puts "views_check: $count port slacks written to $::env(OUT)"
