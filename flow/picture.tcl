# Layout picture by unit

source [file dirname [info script]]/kit.tcl
read_kit_lefs
read_def $::env(DESIGN_DEF)
set block [ord::get_db_block]

# Show cell and macro outlines and the labels, without the grid and the wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Labels" visible true

# Colour the cells of each unit with its own highlight group. Groups 0 to 4 are drawn
# green, yellow, cyan, magenta and red, as the legend below says.
set groups {u_stage 0 u_seq 1 u_lanes 2 u_opnet 3 u_norm 4}
set handle [open $::env(UNIT_CELLS)]
set count 0
while {[gets $handle line] >= 0} {
  lassign [split $line " "] unit name
  gui::highlight_inst $name [dict get $groups $unit]
  incr count
}
close $handle
puts "picture: $count cells coloured by unit"

# Label the SRAMs
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -anchor center -color white -size 12 [regsub {\.u_ram$} [$inst getName] {}]
}

# Write the legend beside the die
set die [$block getDieArea]
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set legend {
  green   "staging (u_stage)"
  yellow  "sequencer (u_seq)"
  cyan    "lanes (u_lanes)"
  magenta "operand network (u_opnet)"
  red     "normalize (u_norm)"
  gray    "clock tree, repair, other"
}
set y [expr {$top - 10}]
foreach {color text} $legend {
  add_label -position [list [expr {$right + 6}] $y] -anchor "left center" -color $color -size 12 $text
  set y [expr {$y - 12}]
}

file delete -force $::env(PICTURE)
save_image -area [list -2 -2 [expr {$right + 80}] [expr {$top + 2}]] -resolution 0.25 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "picture: no picture written"
}
puts "picture: written $::env(PICTURE)"
