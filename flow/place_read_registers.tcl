# Read registers beside the SRAM pins

# The SRAM read data settles after the falling edge and may drive only 27.6 fF,
# so each read register goes straight under or over its own data pin, on
# alternate rows. Detailed placement then legalizes them with short moves.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach pin [$macro getITerms] {
        if {![regexp {^dout1\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
        if {[llength $loads] != 1} continue

        # A repair buffer between pin and register goes to the pin, with the
        # register two rows further out.
        set cells [list [[lindex $loads 0] getInst]]
        set first [lindex $cells 0]
        if {[regexp {__(clk)?buf_} [[$first getMaster] getName]]} {
            set out_net [[$first findITerm X] getNet]
            set next [lmap load [$out_net getITerms] { if {[$load isInputSignal]} { $load getInst } else continue }]
            if {[llength $next] == 1} {
                lappend cells [lindex $next 0]
            }
        }

        # Centre each cell on the pin, alternating rows from bit to bit
        set pin_box [$pin getBBox]
        set south [expr {[$pin_box yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2}]
        set rows_off [expr {1 + $bit % 2}]
        foreach cell $cells {
            set width [[$cell getMaster] getWidth]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            if {$south} {
                set row [expr {([$macro_box yMin] - [$core yMin]) / $row_height - $rows_off}]
            } else {
                set row [expr {([$macro_box yMax] - [$core yMin] + $row_height - 1) / $row_height + $rows_off - 1}]
            }
            $cell setLocation $x [expr {[$core yMin] + $row * $row_height}]
            $cell setPlacementStatus PLACED
            incr rows_off 2
        }
        incr moved
    }
}
puts "place_read_registers: $moved read data pins served from beside the pin"
