# Hand-off constraints, one mode and corner a session

set mode $::env(SDC_MODE)
set tag $::env(CORNER)
set out $::env(SDC_OUT)
source [file dirname [info script]]/kit.tcl
read_kit_libs $tag
read_verilog $::env(NETLIST)
link_design mmse_engine
read_spef $::env(SPEF)

# Apply the mode's constraints to the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
puts [format "handoff_sdc: %s %s, constraints as written: setup %.2f ps, hold %.2f ps" \
  $mode $tag [sta::worst_slack -max] [sta::worst_slack -min]]

# Write what is in effect
write_sdc -no_timestamp -digits 4 $out.raw
set handle [open $out.raw]
set lines [split [read $handle] "\n"]
close $handle
file delete $out.raw

# Turn each delay that counts from a reference pin into a plain number from the clk port.
# The analysis takes the pin's late clock arrival for a -max delay and its early arrival
# for a -min delay, on inputs and outputs alike, and no pessimism removal.
set arrivals {}
set resolved {}
set count 0
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
        $line -> command direction budget clock side flags pin ports]} {
    if {![dict exists $arrivals $pin]} {
      sta::redirect_string_begin
      report_arrival -digits 4 [get_pins $pin]
      set text [sta::redirect_string_end]
      if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "handoff_sdc: no rising clk arrival at $pin in: $text"
      }
      dict set arrivals $pin [list $early $late]
      puts "handoff_sdc: budgets count from $pin, clk arrives there at $early ps early, $late ps late"
    }
    lassign [dict get $arrivals $pin] early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    set line [format "%s %.4f %s -%s %s%s" $command $delay $clock $side $flags $ports]
    incr count
  }
  lappend resolved $line
}

# Refuse anything that still needs the session: a command other than a constraint, a
# reference pin or a Tcl variable outside the braces of an object name
set text [join $resolved "\n"]
foreach line $resolved {
  set bare [regsub -all {\{[^\}]*\}} $line {}]
  if {[regexp {^\s*(source|proc|set|namespace|if|foreach|for|while)\s} $bare] || [regexp {\$|-reference_pin} $bare]} {
    error "handoff_sdc: the $mode constraints still need the session: $line"
  }
}
if {$count == 0} {
  error "handoff_sdc: no port delay with a reference pin found in the $mode constraints"
}
set needed {create_clock set_propagated_clock set_timing_derate}
if {$mode == "func"} {
  lappend needed set_case_analysis
}
foreach command $needed {
  if {[string first $command $text] < 0} {
    error "handoff_sdc: the $mode constraints lack $command"
  }
}

# Write the file
set handle [open $out w]
puts $handle "# Hand-off constraints, mode $mode, corner $tag"
puts $handle "# Written by flow/handoff_sdc.tcl from the views' netlist and parasitics. Port delays count from the clk"
puts $handle "# port and include the clock arrival at the register named below."
dict for {pin times} $arrivals {
  puts $handle "# Reference register $pin: [lindex $times 0] ps early, [lindex $times 1] ps late."
}
puts $handle $text
close $handle
puts "handoff_sdc: $count port delays resolved, written $out"
