# ECO round on the routed database

source [file dirname [info script]]/libs.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
source $::env(MMSE_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*}

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair what fails, then route the touched nets again
if {$setup_before < 0 || $hold_before < 0} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 5
  repair_timing -setup
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts [format "eco: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  puts "eco: nothing to repair"
}

write_db $::env(ECO_DIR)/mmse_engine.odb
write_def $::env(ECO_DIR)/mmse_engine.def
write_verilog $::env(ECO_DIR)/mmse_engine.v
