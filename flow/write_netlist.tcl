# Verilog netlist of a stage's database, for equivalence and gate simulation

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_V)
