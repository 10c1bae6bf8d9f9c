# Port and worst slacks of the views under one set of constraints

set tag $::env(CORNER)
source [file dirname [info script]]/../flow/kit.tcl
read_kit_libs $tag
read_verilog $::env(NETLIST)
link_design mmse_engine
read_spef $::env(SPEF)
puts "port_slacks: $tag, views read"

# Read the project's constraints on the built tree, or the hand-off file as an SDC
if {$::env(ORIGINAL)} {
  set ::clock_tree_built 1
  source $::env(SDC)
} else {
  read_sdc $::env(SDC)
}
puts "port_slacks: constraints $::env(SDC) read"

# Write the worst setup and hold slack, then each port's
set handle [open $::env(OUT) w]
puts $handle [format "worst setup %.3f" [sta::worst_slack -max]]
puts $handle [format "worst hold %.3f" [sta::worst_slack -min]]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  puts $handle "port $name [get_property $port slack_max] [get_property $port slack_min]"
}
close $handle
puts "port_slacks: written $::env(OUT)"
