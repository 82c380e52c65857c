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
save_image -resolution 1.5 $::env(TPCC_IMAGE)
puts "picture: $::env(TPCC_IMAGE)"
