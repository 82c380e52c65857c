# Picture of a layout

foreach lef $::env(TPCC_LEFS) {
    read_lef $lef
}
read_def $::env(TPCC_DEF)

# Drop the supply straps from this session, because they hide the placement
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Draw the placement density instead of the cells, which are too small to
# show at about 800 pixels across the die; a routed layout shows its wires
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$die_width / 750.0}]
if {[info exists ::env(TPCC_ROUTED)] && $::env(TPCC_ROUTED)} {
    save_image -display_option {{Misc/Regions} false} -resolution $resolution $::env(TPCC_IMAGE)
} else {
    save_image -display_option {{Misc/Regions} false} -display_option {{Heat Maps/Placement Density} true} \
        -resolution $resolution $::env(TPCC_IMAGE)
}
puts "picture: $::env(TPCC_IMAGE)"
