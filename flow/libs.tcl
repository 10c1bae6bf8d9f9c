# Libraries of the slow and fast corners

source [file dirname [info script]]/kit.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [kit_cell_libs $tag] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::sram_lib
}
