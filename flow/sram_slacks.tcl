# Slack of the paths that rest on the SRAM's typical-only view
#
# Times the final layout on given parasitics (sign-off's, one corner) in one
# mode and writes, for the read paths (through the SRAMs' dout1 pins to the
# read registers) and the paths into the SRAMs' data, address and control
# pins, the worst setup and hold slack with its start and end. A group
# without pins or without a timed path stops the script with an error.
#
# Environment: TPCC_ODB, TPCC_LIBS, TPCC_SPEF, TPCC_SDC, SIGNOFF_MODE,
# TPCC_SRAM_CELL, TPCC_SRAM_OUT.

read_db $::env(TPCC_ODB)
foreach lib $::env(TPCC_LIBS) {
    read_liberty $lib
}

# The parasitics are read before and after the constraints, as in
# flow/timing_correlation.tcl: the SDC asks for clock arrivals, after which
# the timer keeps each net's reduced model.
read_spef $::env(TPCC_SPEF)
set ::clock_tree_built 1
source $::env(TPCC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_spef $::env(TPCC_SPEF)

set macros [get_cells -quiet -filter "ref_name == $::env(TPCC_SRAM_CELL)" *]
if {[llength $macros] == 0} {
    error "sram_slacks: no cell of $::env(TPCC_SRAM_CELL)"
}
set read_pins {}
set input_pins {}
foreach pin [get_pins -of_objects $macros] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction eq "output" && [string match dout1* $name]} {
        lappend read_pins $pin
    } elseif {$direction eq "input" && ![string match clk* $name]} {
        lappend input_pins $pin
    }
}
puts "sram_slacks: [llength $macros] SRAMs, [llength $read_pins] read pins, [llength $input_pins] input pins"
if {[llength $read_pins] == 0 || [llength $input_pins] == 0} {
    error "sram_slacks: no dout1 or no input pins on the SRAMs"
}

set out [open $::env(TPCC_SRAM_OUT) w]
puts $out "# mode $::env(SIGNOFF_MODE), parasitics $::env(TPCC_SPEF)"
puts $out "group\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach {group option pins} [list read -through $read_pins into -to $input_pins] {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths $option $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            close $out
            error "sram_slacks: no $check path for group $group"
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            close $out
            error "sram_slacks: $check slack of group $group unreadable: $slack"
        }
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        puts $out [format "%s\t%s\t%.4f\t%s\t%s" $group $check $slack $start $stop]
        puts [format "sram_slacks: %s %s %.4f ns, %s to %s" $group $check $slack $start $stop]
    }
}
close $out
puts "sram_slacks: wrote $::env(TPCC_SRAM_OUT)"
