# Insertion delay of scan_en to the scan flip-flops and clock gates

set tag $::env(CORNER)
source [file dirname [info script]]/../flow/kit.tcl
read_kit_libs $tag
read_verilog $::env(NETLIST)
link_design mmse_engine
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
source $::env(SDC)
puts "scan_enable_delay: $tag, views and $::env(SDC) read"

# Count from the port itself, behind the constraints' driving cell
set_input_delay 0 -clock clk [get_ports scan_en]

# Fail on a property that the timer does not give as a number
proc arrival {object edge} {
  set value [get_property $object arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    puts "scan_enable_delay: FAIL, no $edge arrival at [get_full_name $object]: $value"
    exit 1
  }
  return $value
}

# Take the latest and earliest arrival over every SE pin
set pins [get_pins */SE]
if {[llength $pins] == 0} {
  puts "scan_enable_delay: FAIL, no SE pin found"
  exit 1
}
set latest -1e9
set earliest 1e9
foreach pin $pins {
  foreach edge {rise fall} {
    set delay [arrival $pin $edge]
    if {$delay > $latest} {
      set latest $delay
      set latest_pin [get_full_name $pin]
    }
    if {$delay < $earliest} {
      set earliest $delay
    }
  }
}
puts [format "scan_enable_delay: %s, %d SE pins, latest %.1f ps (%s), earliest %.1f ps" \
  $tag [llength $pins] $latest $latest_pin $earliest]
