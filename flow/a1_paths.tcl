# Worst paths through stepping A1's changed register bits
#
# Times a final layout on sign-off's parasitics of one corner in one mode and
# writes, for each register bit that A1 changes, the worst setup and hold
# slack of the paths into its data pin and out of its clock pin. Run on A0's
# layout, the same registers give the figures before the change. A register
# that is missing or has no timed path stops the script with an error.
#
# Environment: TPCC_ODB, TPCC_LIBS, TPCC_SPEF, TPCC_SDC, SIGNOFF_MODE,
# TPCC_CHANGES, TPCC_PATHS_OUT.

read_db $::env(TPCC_ODB)
foreach lib $::env(TPCC_LIBS) {
    read_liberty $lib
}

# Read the parasitics around the constraints, as flow/sram_slacks.tcl does
read_spef $::env(TPCC_SPEF)
set ::clock_tree_built 1
source $::env(TPCC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TPCC_SPEF)

# Read the changed registers
set stream [open $::env(TPCC_CHANGES)]
set registers {}
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend registers [lindex [split $line "\t"] 0]
}
close $stream
if {[llength $registers] == 0} {
    error "a1_paths: no register in $::env(TPCC_CHANGES)"
}

set out [open $::env(TPCC_PATHS_OUT) w]
puts $out "# mode $::env(SIGNOFF_MODE), parasitics $::env(TPCC_SPEF)"
puts $out "register\tside\tcheck\tslack_ns\tstartpoint\tendpoint"
set worst {}
foreach register $registers {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $register]]
    if {[llength $cell] != 1} {
        close $out
        error "a1_paths: register $register is not in the layout"
    }
    set name [get_full_name $cell]
    foreach {side option pin} [list into -to D out -from CLK] {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths $option [get_pins $name/$pin] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                close $out
                error "a1_paths: no $check path $side $register"
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                close $out
                error "a1_paths: $check slack $side $register unreadable: $slack"
            }
            set start [get_full_name [get_property $end startpoint]]
            set stop [get_full_name [get_property $end endpoint]]
            puts $out [format "%s\t%s\t%s\t%.4f\t%s\t%s" $register $side $check $slack $start $stop]
            set key "$side/$check"
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $register]
            }
        }
    }
}
close $out
dict for {key value} $worst {
    puts [format "a1_paths: worst %s %.4f ns at %s" $key {*}$value]
}
puts "a1_paths: [llength $registers] registers, wrote $::env(TPCC_PATHS_OUT)"
