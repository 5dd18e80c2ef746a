# Netlist of a placed database

read_db $::env(NETLIST_SOURCE)
write_verilog $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(NETLIST_SOURCE)"
