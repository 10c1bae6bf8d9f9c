# Global-route congestion map

source [file dirname [info script]]/kit.tcl
read_kit_lefs
read_def $::env(DESIGN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rebuild the router's grid with its usage and capacity
set handle [open $::env(USAGE)]
lassign [gets $handle] word x_origin x_step x_count y_origin y_step y_count
if {$word ne "grid"} {
  error "congestion_map: $::env(USAGE) does not begin with the grid"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  $grid addGridPatternX $x_origin $x_count $x_step
  $grid addGridPatternY $y_origin $y_count $y_step
}
if {[llength [$grid getGridX]] != $x_count || [llength [$grid getGridY]] != $y_count} {
  error "congestion_map: the DEF's gcell grid differs from the router's"
}
set count 0
while {[gets $handle line] >= 0} {
  lassign $line name x y capacity usage
  set layer [$tech findLayer $name]
  $grid setCapacity $layer $x $y $capacity
  $grid setUsage $layer $x $y $usage
  incr count
}
close $handle
puts "congestion_map: $x_count x $y_count gcells, $count gcell layers read"

# Draw the heat map over the cells and macros
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
file delete -force $::env(PICTURE)
save_image -area [list -2 -2 [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]] \
  -resolution 0.25 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "congestion_map: no picture written"
}
puts "congestion_map: written $::env(PICTURE)"
