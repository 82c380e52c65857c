# Spare cell clusters
#
# Clusters of one fixed mix of gates and flops are spread over the placed
# logic, so that a later metal-only change finds a spare within 200 um of any
# cell. Every input is tied through the cluster's own tie cell and every output
# is left open, except the flops' clock pins, which join clk: a register with
# a tied clock is unclocked to the timer and fails sign-off's constrained
# check. The cells and their tie nets are kept from sizing, buffering and
# removal, the flops all but while the tree builder wires their clock pins
# (pre_cts.tcl, post_cts.tcl). All share the prefix spare_.
# A0 creates them after global placement; B0 arrives with A0's clusters and
# only moves them over its own placement.

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set spare_mix {
    inv inv_2 buf buf_2 nand2 nand2_2 nor2 nor2_2 and2 and2_2 or2 or2_2
    a21oi a21oi_2 o21ai o21ai_2 mux2 mux2_2 xor2 xor2_2 dfrtp dfrtp_2 dfstp dfstp_2
}
set spare_share 0.01
# The clusters are sited 30 um inside the 200 um rule, because legalization
# and the later repairs move cells: at 180 um a final layout had logic cells
# up to 214 um from a cluster (runs/043).
set spare_reach 170.0
set high_pins {RESET_B SET_B}

# Logic cells and the clusters already in the database
set logic_cells {}
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_tie$} $name -> index]} {
        lappend clusters [scan $index %d]
        continue
    }
    if {[string match spare_* $name] || [$master isBlock] ||
        [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} continue
    lappend logic_cells $inst
}
set clusters [lsort -integer $clusters]
# A0 takes 1% of its logic cells or as many clusters as the reach needs,
# whichever is more; B0 keeps A0's count.
set wanted [expr {round([llength $logic_cells] * $spare_share / ([llength $spare_mix] / 2))}]
set cover_only ""
if {[llength $clusters] > 0} {
    set wanted [llength $clusters]
} else {
    set cover_only --grow
}
puts "spare_cells: [llength $logic_cells] logic cells, [llength $clusters] clusters in the database, $wanted wanted"

# Choose the cluster centres over the placed logic
set work_dir $::env(RESULTS_DIR)
set cells_file $work_dir/spare_cells_logic.txt
set sites_file $work_dir/spare_cells_sites.txt
# A cluster cannot stand on a macro, where global placement left some cells
# that legalization moves off it later
set blocked_file $work_dir/spare_cells_macros.txt
set blocked [open $blocked_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $blocked [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $blocked
set stream [open $cells_file w]
foreach inst $logic_cells {
    set box [$inst getBBox]
    puts $stream [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# Global placement leaves the soft blockages empty, but later repairs and
# legalization put cells there, so their corners and centres are covered too
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach {x y} [list $x0 $y0 $x0 $y1 $x1 $y0 $x1 $y1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {
        puts $stream [format "%.3f %.3f" $x $y]
    }
}
close $stream
puts [exec python3 $::env(TPCC_ROOT)/flow/spare_sites.py --cells $cells_file --count $wanted \
    --reach $spare_reach --blocked $blocked_file --out $sites_file {*}$cover_only]
set stream [open $sites_file]
set sites [split [string trim [read $stream]] "\n"]
close $stream
set wanted [llength $sites]

# Create the clusters that are missing
proc spare_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
set db [ord::get_db]
set clock [[$block findBTerm clk] getNet]
if {[llength $clusters] == 0} {
    for {set index 0} {$index < $wanted} {incr index} {
        set prefix [format "spare_%02d" $index]
        set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
        set low [spare_net $block ${prefix}_lo]
        set high [spare_net $block ${prefix}_hi]
        [$tie findITerm LO] connect $low
        [$tie findITerm HI] connect $high
        foreach {kind cell} $spare_mix {
            set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] ${prefix}_$kind]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set name [$mterm getName]
                if {$name eq "CLK"} {
                    [$inst findITerm $name] connect $clock
                } elseif {$name in $high_pins} {
                    [$inst findITerm $name] connect $high
                } else {
                    [$inst findITerm $name] connect $low
                }
            }
            $inst setDoNotTouch 1
        }
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        lappend clusters [scan $index %d]
    }
    global_connect
    puts "spare_cells: created $wanted clusters of [expr {[llength $spare_mix] / 2}] cells and a tie cell"
}

# Occupied spans of each row, by the row's lower edge: fixed cells, macros and
# hard blockages
set row_spans [dict create]
proc spare_block {spans x0 y0 x1 y1 pitch} {
    for {set y [expr {$y0 - $y0 % $pitch}]} {$y < $y1} {incr y $pitch} {
        dict lappend spans $y [list $x0 $x1]
    }
    return $spans
}
set row_pitch [[lindex [$block getRows] 0] getSite]
set row_pitch [$row_pitch getHeight]
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set tap [string match *tapvpwrvgnd* [[$inst getMaster] getName]]
    if {!$tap && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set row_spans [spare_block $row_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_pitch]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set row_spans [spare_block $row_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_pitch]
}

# Put a cell on the free site nearest a point and fix it there
# Rows are tried in order of their distance from the point, sites outwards
# from it, with one free site kept on each side.
proc spare_place {inst px py} {
    upvar 1 spare_rows rows row_spans row_spans dbu dbu
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {round(100.0 * $dbu)}]
    set best ""
    set best_distance ""
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        if {$x1 < $px - $reach || $x0 > $px + $reach} continue
        set dy [expr {abs($y0 + $height / 2.0 - $py)}]
        if {$dy > $reach || ($best_distance ne "" && $dy >= $best_distance)} continue
        set site [[$row getSite] getWidth]
        set local {}
        if {[dict exists $row_spans $y0]} {
            foreach span [dict get $row_spans $y0] {
                lassign $span sx0 sx1
                if {$sx1 < $px - 2 * $reach || $sx0 > $px + 2 * $reach} continue
                lappend local [list [expr {$sx0 - $site}] [expr {$sx1 + $site}]]
            }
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
        error "spare_cells: no free site within 100 um of ([expr {$px / $dbu}], [expr {$py / $dbu}]) for [$inst getName]"
    }
    lassign $best x y orient
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch $kept
    dict lappend row_spans $y [list $x [expr {$x + $width}]]
}

# Set each cluster's cells on free sites around its centre, and fix them
# Fixed before legalization, a cluster stays whole: left to the legalizer,
# clusters next to a macro were split across it (runs/043). In B0 each
# cluster goes to the nearest centre that is still free.
set free_sites $sites
foreach index $clusters {
    set prefix [format "spare_%02d" $index]
    set tie [$block findInst ${prefix}_tie]
    lassign [$tie getLocation] tx ty
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $free_sites]} {incr k} {
        lassign [lindex $free_sites $k] sx sy
        set distance [expr {hypot($sx * $dbu - $tx, $sy * $dbu - $ty)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $k
            set best_distance $distance
        }
    }
    lassign [lindex $free_sites $best] cx cy
    set free_sites [lreplace $free_sites $best $best]
    set members [list $tie]
    foreach {kind cell} $spare_mix {
        lappend members [$block findInst ${prefix}_$kind]
    }
    foreach inst $members {
        spare_place $inst [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    }
}
puts "spare_cells: [llength $clusters] clusters fixed on free sites around their centres"
