# Hand-off timing model at one corner

foreach lib $::env(TPCC_LIBS) {
    read_liberty $lib
}
read_db $::env(TPCC_ODB)
read_spef $::env(TPCC_SPEF)

# Read the hand-off constraints without their driving cells. The model would
# otherwise count the clock port's driver into every arc, and a top has its own.
set source [open $::env(TPCC_HANDOFF_SDC)]
set text [read $source]
close $source
set dropped [regsub -all -line {^set_driving_cell .*$} $text "" text]
set unbuffered [open $::env(TPCC_SDC_OUT) w]
puts -nonewline $unbuffered $text
close $unbuffered
puts "handoff_liberty: $dropped driving cell lines left out of $::env(TPCC_SDC_OUT)"
read_sdc $::env(TPCC_SDC_OUT)

write_timing_model -library_name $::env(TPCC_LIBRARY_NAME) -cell_name tpcc $::env(TPCC_LIB_OUT)
puts "handoff_liberty: wrote $::env(TPCC_LIB_OUT)"
