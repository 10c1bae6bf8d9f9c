# Netlist of a saved database

read_db $::env(DESIGN_ODB)
write_verilog $::env(NETLIST_OUT)
