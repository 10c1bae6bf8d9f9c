# laypnr timing settings for the Liberty views (sourced by flow/views.tcl)

# laypnr times the inputs of a gate that carry one signal as switching together, by default.
# Sign-off, and a chip that times the macro's netlist and parasitics, time them one by one
# from the cell tables. With the default, the slow view's setup arc of slot_strobe came out
# 7.5 ps longer than that timing, through an OA33x2 whose A1 and A2 share a net (49.8 and
# 50.0 ps against 42.4 ps from the same table and derate). The views are written as sign-off
# times the block.
set_joint_inputs 0
