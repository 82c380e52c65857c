# Placed DEF for sign-off

read_db $::env(TPCC_ODB)
write_def $::env(TPCC_DEF)
puts "write_def: $::env(TPCC_DEF)"
