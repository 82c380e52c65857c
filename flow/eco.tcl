# ECO on the routed layout
#
# Mends what the flow's own repairs leave on the routed database, in mode
# shift, where scan_en is free and every scan path is timed, with the wires of
# an incremental global route:
#   - a buffer on every signal port that has none,
#   - slew and load repair, with a margin under the limits,
#   - hold repair at both corners, above all scan_en into the scan enables of
#     clk registers, which mode layout does not hold against ring_clk,
#   - the nets of the router's last violations, whose wires are taken out.
# Only new, resized and moved cells change place; every other cell stays
# where it was. Changed nets lose their wires and are routed again.
# The repairs judge wires by the global router's estimate, which misses some
# long routed wires. A trial that repaired on extracted wires placed buffers
# whose own wires, estimated, were routed longer, and broke setup in mode
# func (runs/024). So a second round (flow/eco_sizing.tcl) extracts the
# routed wires as sign-off does and only swaps the drivers of the pins and
# nets still over their limits for stronger cells of the same function
# (runs/027), and a third splits the nets that sizing cannot mend.
# Every round aims 5% under the slew and load limits. The later rounds read
# sign-off's own extraction, so the margin covers only what moves after the
# reading (legalization and rerouting of the new cells' nets), and the first
# round's misses on long wires are left to them.
#
# Runs inside the flow's environment (RESULTS_DIR, REPORTS_DIR, PLATFORM_DIR
# and the libraries), reads 5_3_fillcell.odb and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(TPCC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TPCC_ROOT)/flow/hooks/pre_global_route.tcl

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_4_eco.txt
set report [open $report_file w]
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
    set_propagated_clock [all_clocks]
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

set before_cells [cell_snapshot]
set before_nets [net_snapshot]

# Nets of the router's last violations
set drc_nets [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
note "router violations before the ECO name [llength $drc_nets] nets"

remove_fillers
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
timing_line "before"

# Ports
# Every signal port gets a buffer of its own: an input drives one buffer, an
# output is driven by one buffer that drives nothing else.
set port_buffer sky130_fd_sc_hd__buf_4
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
# The nearest point of the core to a port, in microns
proc port_spot {bterm} {
    global core dbu
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc is_buffer {iterm} {
    regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]
}
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk ring_clk}} continue
    set inputs {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $inputs] == 1 && [is_buffer [lindex $inputs 0]]} continue
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [port_spot $bterm] \
            -buffer_name eco_port_buf_$added -net_name eco_port_net_$added
    } else {
        if {[llength $drivers] == 1 && [llength $inputs] == 0 && [is_buffer [lindex $drivers 0]]} continue
        insert_buffer -net [get_nets [$net getName]] -load_pins [get_ports $name] -buffer_cell $port_buffer \
            -location [port_spot $bterm] -buffer_name eco_port_buf_$added -net_name eco_port_net_$added
    }
    note "port $name gets buffer eco_port_buf_$added"
    incr added
}
note "ports buffered: $added"

# Slew, load and hold
repair_design -slew_margin 5 -cap_margin 5
timing_line "after repair_design"
repair_timing -hold -hold_margin 0.1 -verbose
timing_line "after hold repair"

settle_changes $before_cells $before_nets $drc_nets "repairs"
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
timing_line "after global route"
set left [route_until_clean eco]
note "router violations after the repairs: $left"

# Second round: sizing on extracted wires
source $::env(TPCC_ROOT)/flow/eco_sizing.tcl
set before_cells [cell_snapshot]
set before_nets [net_snapshot]
global_route -start_incremental -allow_congestion
set swapped [eco_sizing_round]
if {[llength $swapped] > 0} {
    settle_changes $before_cells $before_nets {} "sizing"
    global_route -end_incremental -allow_congestion
    set left [route_until_clean eco_sizing]
    note "router violations after the sizing: $left"
    eco_extract final
    timing_line "extracted after"
} else {
    global_route -end_incremental -allow_congestion
}

# Third round: nets still over the limits, split on extracted wires
if {[llength $swapped] == 0} {
    eco_extract final
}
set before_cells [cell_snapshot]
set before_nets [net_snapshot]
global_route -start_incremental -allow_congestion
if {[eco_split_round] > 0} {
    settle_changes $before_cells $before_nets {} "split"
    global_route -end_incremental -allow_congestion
    set left [route_until_clean eco_split]
    note "router violations after the split: $left"
    eco_extract split
    timing_line "extracted after the split"
} else {
    global_route -end_incremental -allow_congestion
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
