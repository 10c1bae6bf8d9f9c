# Libraries of the slow and fast corners

source [file dirname [info script]]/kit.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_kit_libs $tag -corner $corner
}
