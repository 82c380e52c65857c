# After global placement of stepping B0

# The scan chains come stitched from A0's database, so they keep A0's order
# and are not stitched again.
source $::env(TPCC_ROOT)/flow/place_read_registers.tcl

# Take out the buffers of timing-driven global placement
# They join no unit region (see post_global_place.tcl); the repair after
# global placement buffers again where the nets run.
set placer_buffers [get_cells -quiet rebuffer*]
puts "late_global_place: taking out buffers among [llength $placer_buffers] cells of the global placement"
if {[llength $placer_buffers] > 0} {
    remove_buffers $placer_buffers
}

# Drop the unit regions
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# A0's spare cells, moved over B0's placement
source $::env(TPCC_ROOT)/flow/spare_cells.tcl
