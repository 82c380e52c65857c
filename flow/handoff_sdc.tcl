# Hand-off constraints of one mode

set mode $::env(TPCC_HANDOFF_MODE)
set corners $::env(TPCC_HANDOFF_CORNERS)

# Load every corner with its own wires, so that each port budget counts from
# a register near the mean clock arrival at all three
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(TPCC_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(TPCC_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(TPCC_SPEF_$corner)
}

# Read the project's constraints in the mode, behind the clock trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(TPCC_SDC)
set_propagated_clock [all_clocks]

# Write what the timer holds, with every budget as a plain number
write_sdc -digits 6 $::env(TPCC_SDC_OUT)

# Name the driving cells without the first corner's library, so that the file
# reads at every corner
set file [open $::env(TPCC_SDC_OUT)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $::env(TPCC_SDC_OUT) w]
puts -nonewline $file $text
close $file
puts "handoff_sdc: $count driving cells named without their library"
puts "handoff_sdc: mode $mode written to $::env(TPCC_SDC_OUT)"
