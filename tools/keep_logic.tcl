# Logic kept through every repair

# A late change keeps its start database's logic. The router's repairs may
# then size and buffer cells but rebuild no cones, swap no pins and drop no
# inverters. The setting is stored in the database, so every later stage
# keeps it.
set_opt_config -keep_logic 1
