# Port budgets after the clock tree

# Read the constraints again now that the tree exists, so that the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TPCC_SDC)
set_propagated_clock [all_clocks]

# Repair against the new budgets
repair_timing_helper
detailed_placement

# Lift the tree's slew aim again
# The clock path limit of pre_cts.tcl is only the tree builder's aim; later
# stages hold clock pins to the SDC's own limit.
set_max_transition 1.5 -clock_path [all_clocks]

# Keep the spare flops again now that the tree has wired their clock pins
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
