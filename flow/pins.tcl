# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set ::die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Sort ports by name and bus index
proc port_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  lmap entry [lsort -index 1 -integer [lsort -index 0 $keyed]] { lindex $entry 2 }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  port_order $names
}

# Spread pins evenly about the middle of an edge, on whole tracks
proc spread_pins {names edge layer pitch length} {
  set count [llength $names]
  set tracks [expr {max(2, int(floor($length * 0.7 / $count / $pitch)))}]
  set step [expr {$tracks * $pitch}]
  set first [expr {round(($length - ($count - 1) * $step) / 2 / $pitch) * $pitch}]
  set position $first
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d on the %s edge, %s, %.3f um apart" $count $edge $layer $step]
}

# Input stream on the west edge, on M6 because the staging SRAMs block M1 to M4 there.
# The low beams face the lower SRAM and the high beams the upper one.
set data [ports_matching s_axis_tdata*]
set west [concat [lrange $data 0 191] \
  [ports_matching s_axis_tuser*] s_axis_tlast s_axis_tvalid s_axis_tready \
  [lrange $data 192 end]]
spread_pins $west west M6 0.064 $::die_height

# Output stream on the east edge
set east [concat [ports_matching m_axis_tdata*] [ports_matching m_axis_tuser*] \
  m_axis_tlast m_axis_tvalid m_axis_tready]
spread_pins $east east M4 0.048 $::die_height

# Clock and reset at the middle of the south edge, in the channel between the south SRAMs
set middle [expr {round($::die_width / 2 / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 1.92}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle - 1.92}] 0] -force_to_die_boundary

# Slot strobe south-east, near the sequencer
set strobe [expr {round($::die_width * 0.8 / 0.048) * 0.048}]
place_pin -pin_name slot_strobe -layer M5 -location [list $strobe 0] -force_to_die_boundary

# Scan chain ends in pairs, one pair for each sixteenth of the south edge
set chains [llength [ports_matching scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {round($::die_width * ($chain + 0.5) / $chains / 0.048) * 0.048}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 \
    -location [list [expr {$centre - 0.48}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 \
    -location [list [expr {$centre + 0.48}] 0] -force_to_die_boundary
}

# Fail on any port left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
