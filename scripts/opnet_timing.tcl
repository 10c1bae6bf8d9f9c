# Routed timing of the operand network

set corner $::env(CORNER)
set check [dict get {SS max FF min} $corner]
set kind [dict get {max setup min hold} $check]
set out $::env(REPORT_DIR)
source [file dirname [info script]]/../flow/kit.tcl

proc fail {text} {
  puts "opnet_timing: FAIL, $text"
  exit 1
}

# Read the routed layout with one corner loaded
read_kit_lefs
read_kit_libs $corner
read_def $::env(DESIGN_DEF)
read_spef $::env(DESIGN_SPEF)
puts "opnet_timing: $corner, layout and parasitics read"

# Apply the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/mmse_engine_func.sdc

# Find the SRAMs and the registers of each unit
set rams [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
set registers {opnet {} lanes {} norm {}}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach unit [dict keys $registers] {
    if {[string match u_${unit}.* $name]} {
      dict lappend registers $unit $register
    }
  }
}
set counts {}
dict for {unit cells} $registers {
  lappend counts "[llength $cells] in u_$unit"
}
puts "opnet_timing: [llength $rams] SRAMs, registers: [join $counts {, }]"
if {[llength $rams] != 6} {
  fail "found [llength $rams] SRAMs instead of 6"
}

# Define the three path groups
# Register endpoints are the D pins only, because the scan chains also run from the
# operand registers into the lanes and their SI pins stay timed in functional mode.
set opnet [dict get $registers opnet]
set opnet_data [get_pins -of_objects $opnet -filter "name == D"]
set lane_data [get_pins -of_objects [dict get $registers lanes] -filter "name == D"]
set groups [dict create \
  sram_read [list -from $rams -to $opnet_data] \
  lane_operand [list -from $opnet -to $lane_data] \
  write_back [list -from [concat [dict get $registers lanes] [dict get $registers norm]] -to $rams]]
dict for {group range} $groups {
  group_path -name $group {*}$range
}

# Report each group's worst path, its ten worst endpoints and its endpoint count
set file $out/opnet_timing_$corner.rpt
set report [open $file w]
set spef $::env(DESIGN_SPEF)
puts $report "Operand network, $kind at $corner, routed layout with parasitics [file tail [file dirname $spef]]/[file tail $spef]\n"
set empty {}
foreach group [dict keys $groups] {
  set ends [find_timing_paths -path_group $group -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set count [llength $ends]
  if {$count == 0} {
    lappend empty $group
    puts $report "Group $group: no path\n"
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  puts $report [format "Group %s: %d endpoints, worst %s slack %.1f ps" $group $count $kind $worst]
  puts $report [format "%9s  %-60s  %s" "slack" "startpoint" "endpoint"]
  foreach end [lrange $ends 0 9] {
    puts $report [format "%9.1f  %-60s  %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $report ""
  close $report
  report_checks -path_group $group -path_delay $check -fields {fanout cap slew} -digits 1 >> $file
  set report [open $file a]
  puts [format "opnet_timing: %s %-12s %s %8.1f ps, %6d endpoints" $corner $group $kind $worst $count]
}
close $report
puts "opnet_timing: wrote $file"
if {[llength $empty]} {
  fail "no path in [join $empty {, }]"
}
