# Gate-level netlist of a layout database

read_db $::env(TPCC_ODB)
write_verilog $::env(TPCC_NETLIST_OUT)
puts "write_netlist: $::env(TPCC_NETLIST_OUT)"
