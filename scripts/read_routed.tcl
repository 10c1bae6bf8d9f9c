# Read the routed design for the project's reports: the kit's LEFs, the SRAM, the flow's
# slow and fast libraries, the DEF and SPEF named in DESIGN_DEF and DESIGN_SPEF, and the
# functional constraints with the built clock tree

source flow/libs.tcl
read_kit_lefs
read_def $::env(DESIGN_DEF)
read_spef $::env(DESIGN_SPEF)

set ::clock_tree_built 1
read_sdc constraints/mmse_engine_func.sdc
set_propagated_clock [all_clocks]
