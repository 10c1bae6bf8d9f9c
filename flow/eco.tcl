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

# Buffer the scan enable at its port, since the slew repair can leave a scan flop on the
# port's own net, where it misses hold in shift mode. Then repair hold on the enable's paths
# with the case analysis lifted: shift mode times them against the same minimum input delay.
insert_buffer -net scan_en -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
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
unset_case_analysis [get_ports scan_en]
puts [format "eco: after, hold %.1f ps with scan_en free" [sta::worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]

write_db $::env(ECO_DIR)/mmse_engine.odb
write_def $::env(ECO_DIR)/mmse_engine.def
write_verilog $::env(ECO_DIR)/mmse_engine.v
