# Kit files

set ::platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cell and SRAM LEFs
proc read_kit_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram7_256x256.lef
}

# List the NLDM Liberty files of the LVT, RVT and SLVT cells at one corner (SS, TT or FF)
proc kit_cell_libs {tag} {
  set files {}
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}

set ::sram_lib $::platform/lib/NLDM/fakeram7_256x256.lib

# Read the cell and SRAM Liberty files of one corner, with read_liberty's options if any
proc read_kit_libs {tag args} {
  foreach lib [kit_cell_libs $tag] {
    read_liberty {*}$args $lib
  }
  read_liberty {*}$args $::sram_lib
}
