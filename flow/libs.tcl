# Libraries of the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
