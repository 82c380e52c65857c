# After global placement

source $::env(TPCC_ROOT)/flow/place_read_registers.tcl
source $::env(TPCC_ROOT)/flow/scan_stitch.tcl
