# Power grid

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails under M9 straps, with nothing on M3 to M7
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M9 straps at the deck's 2.0 um width limit. The offset keeps every strap either fully
# over or clear of the SRAMs' pin ends and the rails' ends at the halos, where a partial
# overlap gave single-cut stacks.
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
  -pitch $::env(M9_STRAP_PITCH) -offset $::env(M9_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}

# Join the rails straight to M9 by via stacks, a few cuts wide so that the stacks leave
# most of the vertical signal tracks free. The grid builder puts no stack through an M8
# strap, so M8 straps of its own would cut the rails under them off from M9. The M8 mesh
# is laid after it instead, on the stacks' pads (flow/pdn_mesh.tcl).
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch {0.114 0.114}

# SRAM grid: stacks from each M4 supply pin straight to every M9 strap of its net that
# crosses it, about 330 a net for each SRAM. M8 straps in between would meet only the
# pins that they lie on, since pins and M8 both run east-west, and would block the other
# net's stacks. Four columns keep each M7 landing under M7's 640 nm limit on horizontal
# width.
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}

# The flow runs pdngen after this script.

