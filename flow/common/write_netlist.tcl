# Netlist of a layout database, for the scan shift simulation
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
