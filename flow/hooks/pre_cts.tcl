# Before the clock tree

source $::env(TPCC_ROOT)/flow/hooks/cell_padding.tcl

# Drop the unit regions
# The legalizer keeps every cell outside a group out of all regions, so the
# tree's buffers could only go to the gaps between them, hundreds of microns
# from their sinks. The units are placed by now, and later moves are local.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
