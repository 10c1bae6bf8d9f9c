# DEF of a saved database

read_db $::env(DESIGN_ODB)
write_def $::env(DEF_OUT)
