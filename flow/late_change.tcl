# Late change to stepping B0
#
# Starts from A0's final database and keeps its logic, scan chains included.
# The clock tree, fill, taps, antenna diodes, wires and power grid are taken
# out, the die is narrowed by the strip at the east edge, and the floorplan of
# B0 (macros, blockages, unit regions) is laid again. The flow then places,
# builds the tree and routes as it does for A0, without a new scan stitch.
#
# Runs inside the flow's environment, reads TPCC_START_ODB and writes
# 2_floorplan.odb and 2_floorplan.sdc of B0.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TPCC_START_ODB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Keep the logic through every later repair
# The setting lives in the database, and its command is the router's own.
source $::env(TPCC_KEEP_LOGIC_TCL)

set report [open $::env(REPORTS_DIR)/2_late_change.txt w]
proc note {text} {
    global report
    puts "late_change: $text"
    puts $report $text
    flush $report
}

# Record A0's signal pins
set a0_die [$block getDieArea]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set b0_die_x1 [expr {round($die_x1 * $dbu)}]
set strip [expr {[$a0_die xMax] - $b0_die_x1}]
note [format "strip %.2f um, die %.2f to %.2f um wide" [expr {$strip / double($dbu)}] \
    [expr {[$a0_die xMax] / double($dbu)}] $die_x1]
if {$strip <= 0 || [expr {round($die_y1 * $dbu)}] != [$a0_die yMax]} {
    error "late_change: B0's die $::env(DIE_AREA) is not A0's narrowed at the east edge"
}
set a0_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend a0_pins [list [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
note "[llength $a0_pins] signal pin shapes of A0 recorded"

# Take out fill, decap, taps and antenna diodes
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
note "$removed fill, tap and diode cells taken out"

# Lift the port cells off their sites
# They are fixed at A0's pins; flow/port_cells.tcl sets them again at B0's
# once the rows and taps of the new outline exist.
set lifted 0
foreach inst [$block getInsts] {
    if {[string match port_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus UNPLACED
        incr lifted
    }
}
note "$lifted port cells lifted"

# Lift the spare cells too, which A0 fixed after its detailed placement;
# flow/spare_cells.tcl sets them over B0's placement
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $kept
}

# Take out the clock trees
# Every buffer and inverter reached from a clock port, and below each clock
# gate, belongs to a tree. Its sinks go back onto the tree's root net, which
# needs an even count of inverters between root and sink.
proc tree_cell {inst} {
    return [regexp {__(clk)?(buf|inv|dlybuf|clkdlybuf|bufinv|bufbuf)} [[$inst getMaster] getName]]
}
proc gate_cell {inst} {
    return [regexp {__s?dlclkp} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# Free the spare flops, whose clock pins go back to the root with the other
# sinks, and keep them again once they are there
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
    }
}
set roots {}
foreach name {clk ring_clk} {
    lappend roots [[$block findBTerm $name] getNet]
}
set tree_cells {}
set moved_sinks 0
while {[llength $roots] > 0} {
    set roots [lassign $roots root]
    set sinks {}
    set pending [list [list $root 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                set out [output_net $inst]
                lappend tree_cells $inst
                if {$out eq "NULL"} continue
                set inverts [regexp {inv} [[$inst getMaster] getName]]
                lappend pending [list $out [expr {$parity ^ $inverts}]]
            } else {
                lappend sinks [list $iterm $parity]
                if {[gate_cell $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set gated [output_net $inst]
                    if {$gated ne "NULL" && [lsearch -exact $roots $gated] < 0} {
                        lappend roots $gated
                    }
                }
            }
        }
    }
    foreach item $sinks {
        lassign $item iterm parity
        if {$parity} {
            error "late_change: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is an inverted sink of [$root getName]"
        }
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
            incr moved_sinks
        }
    }
}
set tree_nets {}
foreach inst [lsort -unique $tree_cells] {
    set out [output_net $inst]
    if {$out ne "NULL"} { lappend tree_nets $out }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $tree_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
note "[llength [lsort -unique $tree_cells]] clock tree cells taken out, $moved_sinks sinks joined to their roots"
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Take out wires, guides, the power grid and the supply pins
set wired 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wired
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearGuides
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
note "wires of $wired nets and the power grid taken out"

# Take out rows, blockages and tracks
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}

# Narrow the die and make rows and tracks
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Lay B0's macros, blockages, regions and pin plan
source $::env(MACRO_PLACEMENT_TCL)

# Put every pin back by the rule
# North, south and west pins keep A0's shapes; east pins move west by the strip.
set shifted 0
foreach name [lsort -unique [lmap pin $a0_pins {lindex $pin 0}]] {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
foreach pin $a0_pins {
    lassign $pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$x1 == [$a0_die xMax]} {
        set x0 [expr {$x0 - $strip}]
        set x1 [expr {$x1 - $strip}]
        incr shifted
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}
note "[llength $a0_pins] pin shapes put back, $shifted on the east edge moved by the strip"

# Join cells outside every unit region to their neighbours' region
# A0's repair inverters and remapped gates carry no unit name. Left out of the
# regions, they would be placed in the space between them, far from their nets.
set joined 0
for {set pass 0} {$pass < 4} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match port_* [$inst getName]] || [string match spare_* [$inst getName]]} continue
        array unset votes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} { incr votes([$group getName]) }
            }
        }
        set best ""
        set best_count 0
        foreach {group count} [array get votes] {
            if {$count > $best_count} {
                set best $group
                set best_count $count
            }
        }
        if {$best ne ""} {
            [$block findGroup $best] addInst $inst
            incr added
        }
    }
    incr joined $added
    if {$added == 0} break
}
set free 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} { incr free }
}
note "$joined cells joined to a neighbour's region, $free left outside every region"

# Taps and power grid for the new outline
source $::env(TAPCELL_TCL)
source $::env(POST_TAPCELL_TCL)
source $::env(TPCC_ROOT)/flow/port_cells.tcl
source $::env(PDN_TCL)
pdngen

# Write B0's start
orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
file copy -force $::env(TPCC_START_SDC) $::env(RESULTS_DIR)/2_floorplan.sdc
close $report
