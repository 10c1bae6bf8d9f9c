# M8 mesh straps over the rails

# Lay a narrow M8 strap over every fourth rail of each net (every eighth row boundary),
# as far as the rail runs.
# Each one lands on the M8 pads of its own net's rail stacks under the M9 straps, so it
# joins the M9 straps into a mesh without cutting any rail off, and it keeps clear of
# the other net's pads 0.27 um away.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set every 8
set half_width [expr {round(0.15 * $dbu)}]
set core_ly [[$block getCoreArea] yMin]
foreach {net_name phase} {VDD 1 VSS 4} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set rails {}
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
    if {[$box getWireShapeType] ne "FOLLOWPIN"} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set rail [expr {($y - $core_ly) / $row_height}]
    if {$rail % $every != $phase} continue
    lappend rails [list [$box xMin] $y [$box xMax]]
  }
  foreach rail $rails {
    lassign $rail x0 y x1
    odb::dbSBox_create $swire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
  }
  puts "pdn_mesh: [llength $rails] M8 straps on $net_name"
}
