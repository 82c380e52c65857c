# After the tap cells

# Rows that the macros cut to under 14 um get no tap cells, except the odd
# one, so a cell that the placer or a repair put there could lie over 15 um
# from a tap. Such rows, beside the first macro column, are taken out with
# their tap cells, and a hard placement blockage keeps cells off the spot.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set min_width [expr {round(14.0 * $dbu)}]
set removed_rows 0
set removed_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] >= $min_width} continue
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach inst [$block getInsts] {
        if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
            odb::dbInst_destroy $inst
            incr removed_taps
        }
    }
    odb::dbRow_destroy $row
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    incr removed_rows
}
puts "post_tapcell: took out $removed_rows rows under 14 um and $removed_taps tap cells, and blocked their place"
