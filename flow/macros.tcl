# Macro placement

# Find the SRAMs by master and give each its role
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {![regexp {u_(stage_lo|stage_hi|cov_0|cov_1|inv|wgt)\M} [$inst getName] -> role]} {
    error "macros: no role for [$inst getName]"
  }
  if {[dict exists $rams $role]} {
    error "macros: two SRAMs for $role"
  }
  dict set rams $role $inst
}
if {[dict size $rams] != 6} {
  error "macros: found [dict size $rams] of the 6 SRAMs"
}

set dbu [$block getDbUnitsPerMicron]

# Place a macro, then step it back inside the core if snapping to the pin tracks pushed it out
proc place_inside {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  for {set step 0} {$step < 20} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set dx [expr {[$box xMax] > [$core xMax] ? -0.048 : ([$box xMin] < [$core xMin] ? 0.048 : 0)}]
    set dy [expr {[$box yMax] > [$core yMax] ? -0.048 : ([$box yMin] < [$core yMin] ? 0.048 : 0)}]
    if {$dx == 0 && $dy == 0} { return }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  error "macros: [$inst getName] stays outside the core"
}
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set master [[dict get $rams stage_lo] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

# Staging pair: a column on the west edge, mirrored so that the pins face east.
# A small gap between the two keeps the wires to their end pins apart.
# It is centred where that leaves 14 um to the north and south edges, else flush with the south edge,
# because rows shorter than that beside a macro get no taps.
set stack_gap $::env(MACRO_STACK_GAP)
set edge_gap [expr {($core_uy - $core_ly - 2 * $height - $stack_gap) / 2}]
set stage_y [expr {$core_ly + $edge_gap}]
if {$edge_gap < 14.0} {
  set stage_y $core_ly
  if {$core_uy - $core_ly - 2 * $height - $stack_gap < 14.0} {
    error "macros: the staging column leaves under 14 um to the north edge"
  }
}
place_inside [dict get $rams stage_lo] $core_lx $stage_y MY
place_inside [dict get $rams stage_hi] $core_lx [expr {$stage_y + $height + $stack_gap}] MY

# Covariance pair on the north edge and inverse and weight pair on the south edge,
# centred on the core with the pins facing each other across the channel
set centre [expr {($core_lx + $core_ux) / 2}]
set left_x [expr {$centre - $channel / 2 - $width}]
set right_x [expr {$centre + $channel / 2}]

# Step both pairs east until no vertical SRAM edge lies under an M9 strap. A strap that
# overlaps an SRAM edge by a sliver leaves 8 nm M8 edges at its stacks (M8.L.1). The
# straps are those of flow/pdn.tcl, the first VSS strap centred M9_STRAP_OFFSET east of the
# core's west edge and the first VDD strap one width and spacing further.
proc under_strap {x core_lx} {
  set width $::env(M9_STRAP_WIDTH)
  set pitch $::env(M9_STRAP_PITCH)
  set first_vss $::env(M9_STRAP_OFFSET)
  set first_vdd [expr {$first_vss + $width + $::env(M9_STRAP_SPACING)}]
  set reach [expr {$width / 2 + 0.05}]
  foreach first [list $first_vss $first_vdd] {
    set offset [expr {fmod($x - $core_lx - $first, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    if {$offset <= $reach || $offset >= $pitch - $reach} { return 1 }
  }
  return 0
}
set shift 0.0
while {[under_strap [expr {$left_x + $shift}] $core_lx] || [under_strap [expr {$left_x + $width + $shift}] $core_lx] ||
       [under_strap [expr {$right_x + $shift}] $core_lx] || [under_strap [expr {$right_x + $width + $shift}] $core_lx]} {
  set shift [expr {$shift + 0.054}]
  if {$shift > 5.4} { error "macros: no place for the pairs clear of the M9 straps" }
}
set left_x [expr {$left_x + $shift}]
set right_x [expr {$right_x + $shift}]
puts [format "macros: pairs moved %.3f um east, clear of the M9 straps" $shift]
set north_y [expr {$core_uy - $height}]
if {$left_x - $core_lx - $width < 14.0} {
  error "macros: the north and south pairs leave under 14 um beside the staging column"
}
place_inside [dict get $rams cov_0] $left_x $north_y MY
place_inside [dict get $rams cov_1] $right_x $north_y R0
place_inside [dict get $rams inv] $left_x $core_ly MY
place_inside [dict get $rams wgt] $right_x $core_ly R0

# Report and lock the placement
dict for {role inst} $rams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-8s %-28s at (%.3f, %.3f) %s" $role [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

