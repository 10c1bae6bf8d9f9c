# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set ::buffer_master [$db findMaster $::env(SCAN_BUFFER)]

# Return the net on a port, making one if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net on an instance pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Put a buffer from one net to another, placed at a point
proc add_buffer {name from to x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clamp a port's position into the core
proc port_point {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  list $x $y
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} { error "scan_stitch: $count scan flops for $chains chains" }

# Drive every scan enable from the net behind the port's buffer
set enable_net [port_net scan_en]
foreach iterm [$enable_net getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
    set enable_net [[$load findITerm Y] getNet]
  }
}
foreach entry $flops {
  [[lindex $entry 0] findITerm SE] connect $enable_net
}

# Cut the flops into vertical strips of equal count, one for each chain.
# Each chain runs north through the west half of its strip and back south through the east half,
# so that both of its ends lie at the south edge.
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # Join scan_in to the first flop through a buffer
  set first_inst [lindex $order 0 0]
  set input_net [odb::dbNet_create $block "scan_in_${chain}_chain"]
  add_buffer "scan_in_${chain}_buffer" [port_net scan_in\[$chain\]] $input_net {*}[port_point scan_in\[$chain\]]
  [$first_inst findITerm SI] connect $input_net

  # Join each flop's QN to the next flop's SI
  set previous $first_inst
  foreach entry [lrange $order 1 end] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect [pin_net $previous QN]
    set previous $inst
  }

  # Free scan_out from its constant, then drive it from the last flop through a buffer
  set output_net [port_net scan_out\[$chain\]]
  if {[llength [$output_net getBTerms]] > 1} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    $bterm disconnect
    set output_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $bterm connect $output_net
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  add_buffer "scan_out_${chain}_buffer" [pin_net $previous QN] $output_net {*}[port_point scan_out\[$chain\]]
  puts "scan_stitch: chain $chain holds [llength $order] flops"
}
# Remove tie cells and buffers that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "scan_stitch: $removed unused tie cells and buffers removed"
puts "scan_stitch: $count scan flops in $chains chains, enable on [$enable_net getName]"
