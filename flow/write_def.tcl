# Placed database as DEF and netlist

read_db $::env(DATABASE)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(DEF)].v
