# Before the clock tree

source $::env(TPCC_ROOT)/flow/hooks/cell_padding.tcl
