# Timing of the placed design in one mode

set mode $::env(TPCC_CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set out $::env(TPCC_CHECKS)/timing_$mode.txt

define_corners slow fast
foreach lib $::env(TPCC_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TPCC_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TPCC_ODB)
read_sdc $::env(TPCC_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Unit of a pin or port by its instance name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

set report [open $out w]
puts $report "mode $mode, corner slow for setup and fast for hold, placement parasitics, ideal clocks"
puts $report [format "setup_wns %.3f" [worst_slack -max]]
puts $report [format "setup_tns %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns %.3f" [worst_slack -min]]
puts $report [format "hold_tns %.3f" [total_negative_slack -min]]
puts $report ""

# Worst endpoints with their start points
puts $report [format "%-9s %-6s %-6s %-60s %s" slack from to startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $report [format "%-9.3f %-6s %-6s %-60s %s" [get_property $path slack] \
        [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
puts $report ""

# Worst path in full
with_output_to_variable worst {
    report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3
}
puts $report $worst
close $report
puts "report_timing: mode $mode written to $out"
set summary [open $out]
for {set line 0} {$line < 5} {incr line} {
    puts "report_timing: [gets $summary]"
}
close $summary
