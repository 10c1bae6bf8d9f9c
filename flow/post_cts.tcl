# Clock tree completion and timing repair

set block [ord::get_db_block]

# Return 1 if a net traces back to the named root through buffers only
proc behind_root {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Hang each SRAM clock pin on the nearest leaf buffer of the register tree of its old net
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver]
  }
}
dict for {name root} $::sram_clock_nets {
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    if {![behind_root $net $root]} continue
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $pin_x) + abs($by - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "post_cts: no leaf of $root for $name" }
  [$inst findITerm clk] connect $best
  puts [format "post_cts: %s on %s, driver %.1f um away" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the constraints again with the tree built, so that port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(MMSE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair slew on the scan enable tree, which the functional case analysis hides from
# the other repairs, then hold scan_en low again
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
