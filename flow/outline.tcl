# Outline from the netlist

# Sum cell and macro areas, counting each flip-flop as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Grow the square core until cells, taps and macros fill the target share
set target [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set side [expr {sqrt(($cell_area + $macro_area) / $target)}]
for {set round 0} {$round < 5} {incr round} {
  set taps [expr {($side / $row_height) * (ceil($side / 25.0) + 2)}]
  set side [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $target)}]
}

# Snap the side to whole rows, a multiple of the site too
set step [expr {2 * $row_height * 10}]
set side [expr {ceil($side / $step) * $step}]
set margin $::env(FLOORPLAN_MARGIN)
set die [expr {$side + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, taps about %.0f, core %.2f um square" \
  $cell_area $macro_area $taps $side]
