# Hand-off abstract of the final layout

read_db $::env(TPCC_ODB)
write_abstract_lef -bloat_occupied_layers $::env(TPCC_LEF_OUT)
puts "handoff_lef: wrote $::env(TPCC_LEF_OUT)"
