# Hand-off views, one corner a session

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS fast FF layout SS} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
      set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the Liberty view of this corner, or the layout views
switch $corner {
  slow { write_timing_model -library_name mmse_engine_ss $views/mmse_engine_ss.lib }
  fast { write_timing_model -library_name mmse_engine_ff $views/mmse_engine_ff.lib }
  layout {
    write_abstract_lef -bloat_occupied_layers $views/mmse_engine.lef
    write_verilog $views/mmse_engine.v
    write_spef $views/mmse_engine.spef
  }
}
puts "views: $corner written"
