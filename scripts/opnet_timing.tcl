# Routed timing of the operand network

set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(DESIGN_DEF)
set parasitics $::env(DESIGN_SPEF)
set out $::env(REPORT_DIR)

# Read the kit, the SRAM, the flow's slow and fast libraries and the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
source flow/libs.tcl
read_def $layout
read_spef $parasitics

# Time the functional mode with the built tree
set ::clock_tree_built 1
read_sdc constraints/mmse_engine_func.sdc
set_propagated_clock [all_clocks]

# Name the three path groups of the operand network
set rams [get_cells {u_stage_lo.u_ram u_stage_hi.u_ram u_cov_0.u_ram u_cov_1.u_ram u_inv.u_ram u_wgt.u_ram}]
set opnet {}
set lanes {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match u_opnet.* $name]} {
    lappend opnet $register
  } elseif {[string match u_lanes.* $name]} {
    lappend lanes $register
  }
}
puts "opnet_timing: [llength $rams] SRAMs, [llength $opnet] operand network registers, [llength $lanes] lane registers"
if {[llength $rams] != 6 || [llength $opnet] == 0 || [llength $lanes] == 0} {
  puts "opnet_timing: FAIL, a group matched nothing"
  exit 1
}
group_path -name sram_read -from $rams
group_path -name lane_operand -from $opnet -to $lanes
group_path -name write_back -to $rams

# Write the worst setup and hold path of each group
foreach group {sram_read lane_operand write_back} {
  set file $out/opnet_$group.rpt
  report_checks -corner slow -path_delay max -path_group $group -fields {fanout cap slew} -digits 1 > $file
  report_checks -corner slow -path_delay min -path_group $group -fields {fanout cap slew} -digits 1 >> $file
  report_checks -corner slow -path_delay max -path_group $group -group_path_count 10 -format end >> $file
  puts "opnet_timing: wrote $file"
}
