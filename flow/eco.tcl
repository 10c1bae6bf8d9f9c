# ECO round on the routed database

source [file dirname [info script]]/libs.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
source $::env(MMSE_SDC)
source $::platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*}

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -violators

# Repair slew on the scan enable tree with its case analysis lifted, since no other
# repair sees that net, then repair hold and setup on the extracted wires
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement

# Route what changed, fill and time again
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
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -violators

write_db $::env(ECO_DIR)/mmse_engine.odb
write_def $::env(ECO_DIR)/mmse_engine.def
write_verilog $::env(ECO_DIR)/mmse_engine.v
