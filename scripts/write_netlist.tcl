# Writes the netlist of a database without supply pins: NETLIST_DB to NETLIST_FILE
read_db $::env(NETLIST_DB)
file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog $::env(NETLIST_FILE)
