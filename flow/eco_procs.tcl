# Shared procedures of the ECO stage's sessions
#
# Sourced by flow/eco.tcl (mode shift) and flow/eco_func.tcl (mode func) once
# the database, the constraints and the variable report (an open channel) are
# set.

proc note {text} {
    global report
    puts "eco: $text"
    puts $report $text
    flush $report
}

proc violation_count {} {
    set counts {}
    foreach kind {max_slew max_capacitance max_fanout} {
        with_output_to_variable text { report_check_types -$kind -violators }
        lappend counts [regexp -all -line {\(VIOLATED\)} $text]
    }
    return $counts
}

proc timing_line {label} {
    lassign [violation_count] slew cap fanout
    note [format "%-22s setup %.3f ns, hold %.3f ns (%d endpoints), slew %d, load %d, fanout %d pins" $label \
        [worst_slack -max] [worst_slack -min] \
        [sta::endpoint_violation_count min] $slew $cap $fanout]
}

# What each cell and net is before a round of changes
proc cell_snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $cells
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc net_snapshot {} {
    global block
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}

# Legalize only what is new, resized or moved, then take the wires out of
# every net whose pins changed, were added, or moved with their cells, and of
# the nets named in extra_nets. The global route must be incremental.
proc settle_changes {before_cells before_nets extra_nets label} {
    global block
    set locked 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name]} continue
        lassign [dict get $before_cells $name] master x y orient
        lassign [$inst getLocation] nx ny
        if {$master eq [[$inst getMaster] getName] && $x == $nx && $y == $ny &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    source $::env(TPCC_ROOT)/flow/hooks/cell_padding.tcl
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set dirty [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed 1
        if {[dict exists $before_cells $name]} {
            lassign [dict get $before_cells $name] master x y orient
            lassign [$inst getLocation] nx ny
            set changed [expr {$master ne [[$inst getMaster] getName] || $x != $nx || $y != $ny ||
                               $orient ne [$inst getOrient]}]
        }
        if {!$changed} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            dict set dirty $name 1
        }
    }
    foreach name $extra_nets {
        dict set dirty $name 1
    }
    set cleared 0
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    note "$label: cells kept in place: $locked; nets to route again: [dict size $dirty], wires taken out: $cleared"
}

# Route what changed and count the router's violations
proc route_changes {tag} {
    set drc $::env(REPORTS_DIR)/5_4_${tag}_drc.rpt
    detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/maze_$tag.log {*}$::env(DETAILED_ROUTE_ARGS)
    set stream [open $drc]
    set left [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $left
}

# Nets named in a violation report of the router
proc violation_nets {drc_file} {
    global block
    set nets {}
    if {![file exists $drc_file]} {
        return $nets
    }
    set stream [open $drc_file]
    set text [read $stream]
    close $stream
    foreach {- name} [regexp -all -inline {net:([^ \n]+)} $text] {
        if {[$block findNet $name] ne "NULL" && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# Signal nets of the cells within a distance of each violation
proc violation_neighbours {drc_file reach} {
    global block
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set margin [expr {round($reach * $dbu)}]
    set boxes {}
    set stream [open $drc_file]
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $stream]] {
        lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
            [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
    close $stream
    set nets {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                if {[$net getName] ni $nets} { lappend nets [$net getName] }
            }
            break
        }
    }
    return $nets
}

# Route what changed, then route the nets of any violations left again
# A detailed route of a few changed nets can end with shorts where the
# channels are full (24 after one call, runs/043), most of them where the
# channel between the first two macro rows meets the west column channel.
# Each further call starts from the nets of those violations and of every
# cell within 10 um of them, with their wires taken out, so that the router
# has room to lay them again together.
proc route_until_clean {tag} {
    set left [route_changes $tag]
    for {set round 1} {$left > 0 && $round <= 3} {incr round} {
        set drc_file $::env(REPORTS_DIR)/5_4_${tag}_drc.rpt
        set nets [violation_nets $drc_file]
        foreach name [violation_neighbours $drc_file 10.0] {
            if {$name ni $nets} { lappend nets $name }
        }
        global_route -start_incremental -allow_congestion
        set cleared 0
        foreach name $nets {
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        global_route -end_incremental -allow_congestion
        note "$tag: $left router violations on [llength $nets] nets, $cleared wires taken out, round $round"
        set tag ${tag}_$round
        set left [route_changes $tag]
    }
    return $left
}
