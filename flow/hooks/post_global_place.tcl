# After global placement

source $::env(TPCC_ROOT)/flow/place_read_registers.tcl
source $::env(TPCC_ROOT)/flow/scan_stitch.tcl

# Timing-driven global placement buffers nets as it goes. Those buffers join
# no unit region, and the legalizer keeps every cell outside a group out of all
# regions, so they landed in the space the regions leave (the north gap and
# the channel mouths), hundreds of microns from their nets, and their wires
# crossed the channels. Take them out: the repair after global placement
# buffers again where the nets run.
set placer_buffers [get_cells -quiet rebuffer*]
puts "post_global_place: taking out [llength $placer_buffers] buffers of the global placement"
if {[llength $placer_buffers] > 0} {
    remove_buffers $placer_buffers
}

# Drop the unit regions
# The units are placed by now, and later moves are local. Without regions the
# repair buffers, the tree's buffers and the top level's cells are legalized
# beside their nets.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Spare cells over the placed logic
source $::env(TPCC_ROOT)/flow/spare_cells.tcl
