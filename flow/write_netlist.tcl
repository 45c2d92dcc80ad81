# Write a stage's database as a netlist

read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
