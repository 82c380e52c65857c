# Timing of a routed layout on given parasitics

# Read the layout
if {[info exists ::env(TPCC_ODB)] && $::env(TPCC_ODB) ne ""} {
    read_db $::env(TPCC_ODB)
} else {
    foreach lef $::env(TPCC_LEFS) {
        read_lef $lef
    }
    read_def $::env(TPCC_DEF)
}
foreach lib $::env(TPCC_LIBS) {
    read_liberty $lib
}

# Read the parasitics before and after the constraints. The SDC asks for clock
# arrivals, after which the timer keeps each net's reduced model, so a second
# read makes the port loads reach the wires, as in sign-off.
read_spef $::env(TPCC_SPEF)
set ::clock_tree_built 1
puts "timing_correlation: mode $::env(SIGNOFF_MODE), reading $::env(TPCC_SDC)"
source $::env(TPCC_SDC)

# Time on propagated clocks, with on-chip variation and the recovery, removal
# and clock gating checks
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
read_spef $::env(TPCC_SPEF)

# Count the drivers without parasitics
set scratch $::env(TPCC_CORRELATION_OUT).scratch
report_parasitic_annotation > $scratch
set handle [open $scratch]
set annotation [read $handle]
close $handle
file delete $scratch
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "timing_correlation: no count of unannotated drivers in the annotation report"
}
puts "timing_correlation: $unannotated drivers without parasitics"

# Write the worst slacks and the slews of the named pins
set out [open $::env(TPCC_CORRELATION_OUT) w]
puts $out "# spef $::env(TPCC_SPEF)"
puts $out "# unannotated $unannotated"
puts $out [format "worst\tsetup\t%.6f" [worst_slack -max]]
puts $out [format "worst\thold\t%.6f" [worst_slack -min]]
set handle [open $::env(TPCC_SLEW_PINS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "timing_correlation: no pin or port $name"
    }
    set slews {}
    foreach property {slew_max_rise slew_max_fall} {
        lappend slews [get_property $pin $property]
    }
    puts $out [format "slew\t%s\t%.6f" $name [tcl::mathfunc::max {*}$slews]]
}
close $out
puts "timing_correlation: wrote $::env(TPCC_CORRELATION_OUT) with [llength $names] slews"
