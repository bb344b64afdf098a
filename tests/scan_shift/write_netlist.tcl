# Scan shift netlist of one level (env: LEVEL, CHECKPOINT, NETLIST)

read_db $::env(CHECKPOINT)
write_verilog $::env(NETLIST)
