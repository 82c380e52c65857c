# After global routing

# Repair antennas with margin
# Detailed routing changes the wires a little, so repair to 30% under the
# limit.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
