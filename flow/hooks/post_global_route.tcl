# After global routing

# Repair antennas with margin
# Detailed routing changes the wires a little, so repair to 30% under the
# limit.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# Route again what the diodes touched, and report the routes that detailed
# routing starts from
# A full route of the repaired netlist left more overflow than the
# incremental updates did (252 tracks against 29, runs/043), so only the
# changed nets and those around their congestion are routed again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_start.rpt
