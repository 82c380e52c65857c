# Hand-off netlists of the final layout

read_db $::env(TPCC_ODB)

# Find the cells without a signal pin (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}

# Write the plain netlist without them, and the powered one with every cell for LVS
write_verilog -remove_cells $physical $::env(TPCC_NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(TPCC_POWERED_NETLIST_OUT)
puts "handoff_netlist: [llength $physical] physical masters left out of $::env(TPCC_NETLIST_OUT)"
puts "handoff_netlist: wrote $::env(TPCC_POWERED_NETLIST_OUT)"
