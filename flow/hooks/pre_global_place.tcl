# Before global placement

source $::env(TPCC_ROOT)/flow/port_cells.tcl
