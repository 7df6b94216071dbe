read_db $::env(ODB)
write_verilog $::env(NETLIST)
