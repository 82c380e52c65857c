# Spare cell clusters
#
# Clusters of one fixed mix of gates and flops are spread over the placed
# logic, so that a later metal-only change finds a spare within 200 um of any
# cell. Every input is tied through the cluster's own tie cell and every output
# is left open, except the flops' clock pins, which join clk: a register with
# a tied clock is unclocked to the timer and fails sign-off's constrained
# check. The cells and their tie nets are kept from sizing, buffering and
# removal, the flops from the end of the clock tree on (post_cts.tcl), since
# the tree builder must wire their clock pins. All share the prefix spare_.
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
set stream [open $cells_file w]
foreach inst $logic_cells {
    set box [$inst getBBox]
    puts $stream [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $stream
puts [exec python3 $::env(TPCC_ROOT)/flow/spare_sites.py --cells $cells_file --count $wanted \
    --reach $spare_reach --out $sites_file {*}$cover_only]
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
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        lappend clusters [scan $index %d]
    }
    global_connect
    puts "spare_cells: created $wanted clusters of [expr {[llength $spare_mix] / 2}] cells and a tie cell"
}

# Set each cluster's cells in short rows around its centre
# The legalizer puts them on free sites nearby. In B0 each cluster goes to the
# nearest centre that is still free.
set row_height [expr {round(2.72 * $dbu)}]
set row_width [expr {round(24.0 * $dbu)}]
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
    set x0 [expr {round($cx * $dbu) - $row_width / 2}]
    set x $x0
    set y [expr {round($cy * $dbu) - $row_height}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $row_width} {
            set x $x0
            incr y $row_height
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch $kept
        incr x $width
    }
}
puts "spare_cells: [llength $clusters] clusters set at their centres"
