# Netlist of a saved layout
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
