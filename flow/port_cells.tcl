# Port cells at the pins
#
# Every data and control port gets one buffer of its own, placed on a free
# site next to its pin and fixed there before global placement. An input port
# then drives only that buffer, and an output port is driven only by it, so the
# wire between the pin and the block's logic is a few microns long whatever
# the placer does. The clock ports are left to the clock tree.

# The flow sources its hooks inside a procedure, so the values that the
# procedures below share are declared global.
global port_rows port_obstacles port_dbu port_cell_search
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set port_dbu $dbu
set port_cell_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set port_cell_limit 50.0
set port_cell_search 40.0
set clock_ports {clk ring_clk}

proc port_cell_name {port} {
    return "port_[string map {[ _ ] {} \\ {}} $port]"
}

# Create the missing port cells
# The port keeps its net, with the port cell as the only other pin on it; the
# logic moves to a new net on the cell's far side.
set created 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} continue
    set name [port_cell_name $port]
    if {[$block findInst $name] ne "NULL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    if {[llength [$net getBTerms]] != 1} {
        error "port_cells: port $port shares net [$net getName] with another port"
    }
    set cell [odb::dbInst_create $block $port_cell_master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $inner
    } else {
        [$cell findITerm A] connect $inner
        [$cell findITerm X] connect $net
    }
    # Keep the cell and the pin's net as built: resizing would change the
    # cell's width on its fixed site, and buffering would put a cell between
    # the pin and it.
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
    incr created
}
global_connect
puts "port_cells: created $created port cells"

# Occupied spans of each row: fixed cells, macros and hard blockages
set port_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend port_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set port_obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend port_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend port_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a cell on the free site nearest its pin
# Rows are tried in order of their distance from the pin; in each row the
# sites are tried outwards from the pin, with one free site kept on each side.
proc place_port_cell {cell bterm} {
    global port_rows port_obstacles port_dbu port_cell_search
    lassign [pin_centre $bterm] px py
    set master [$cell getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {round($port_cell_search * $port_dbu)}]
    set best ""
    set best_distance ""
    foreach entry $port_rows {
        lassign $entry row x0 y0 x1 y1
        set dy [expr {abs(($y0 + $y1) / 2.0 - $py)}]
        if {$dy > $reach || ($best_distance ne "" && $dy >= $best_distance)} continue
        set site [[$row getSite] getWidth]
        set local {}
        foreach box $port_obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1 || $bx1 < $px - 2 * $reach || $bx0 > $px + 2 * $reach} continue
            lappend local [list [expr {$bx0 - $site}] [expr {$bx1 + $site}]]
        }
        set start [expr {$x0 + round(($px - $width / 2.0 - $x0) / double($site)) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $x0 || $x + $width > $x1} continue
                set free 1
                foreach span $local {
                    lassign $span sx0 sx1
                    if {$x < $sx1 && $x + $width > $sx0} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                set distance [expr {hypot($x + $width / 2.0 - $px, $y0 + $height / 2.0 - $py)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $x $y0 [$row getOrient]]
                    set best_distance $distance
                }
            }
            if {$best_distance ne "" && $step * $site > $best_distance} break
        }
    }
    if {$best eq ""} {
        error "port_cells: no free site within $port_cell_search um of pin [$bterm getName]"
    }
    lassign $best x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend port_obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    return [expr {$best_distance / double($port_dbu)}]
}

# Place every port cell that is not fixed yet, then hold each to the limit
set placed 0
set worst 0.0
set worst_port ""
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} continue
    set cell [$block findInst [port_cell_name $port]]
    if {$cell eq "NULL"} {
        error "port_cells: port $port has no port cell"
    }
    if {[$cell getPlacementStatus] ne "FIRM"} {
        place_port_cell $cell $bterm
        incr placed
    }
    lassign [pin_centre $bterm] px py
    set box [$cell getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py) / $dbu}]
    if {$distance > $port_cell_limit} {
        error [format "port_cells: port cell of %s lies %.1f um from its pin" $port $distance]
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_port $port
    }
}
puts [format "port_cells: placed %d port cells; farthest %.1f um from its pin (%s)" $placed $worst $worst_port]
