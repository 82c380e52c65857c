# Stepping A1: the spliced layout as the flow's filled database

foreach lef $::env(TPCC_LEFS) {
    read_lef $lef
}
read_def $::env(TPCC_SPLICED_DEF)

# Check the spliced wiring against the rules and the antenna ratios
detailed_route -check_only -output_drc $::env(TPCC_CHECK_DRC)
set stream [open $::env(TPCC_CHECK_DRC)]
set report [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type} $report]
if {$violations == 0 && [string trim $report] ne ""} {
    error "a1_finish: $::env(TPCC_CHECK_DRC) is not empty but lists no violation type"
}
puts "a1_finish: $violations routing violations"
check_antennas -report_file $::env(TPCC_CHECK_ANTENNAS)
set antennas [ant::antenna_violation_count]
puts "a1_finish: $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "a1_finish: the spliced layout has $violations routing and $antennas antenna violations"
}
write_db $::env(TPCC_OUT_ODB)
