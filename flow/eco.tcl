# ECO on the routed layout
#
# Mends what the flow's own repairs leave on the routed database, in mode
# shift, where scan_en is free and every scan path is timed, with the wires of
# an incremental global route:
#   - a buffer on every signal port that has none,
#   - slew and load repair, with a margin under the limits,
#   - hold repair at both corners on propagated clocks, above all scan_en into
#     the scan enables of clk registers, which mode layout does not hold
#     against ring_clk,
#   - the nets of the router's last violations, whose wires are taken out.
# Only new, resized and moved cells change place; every other cell stays
# where it was. Changed nets lose their wires and are routed again.
# The repairs judge wires by the global router's estimate, which misses some
# long routed wires. A trial that repaired on extracted wires placed buffers
# whose own wires, estimated, were routed longer, and broke setup in mode
# func (runs/024). So a second round (flow/eco_sizing.tcl) extracts the
# routed wires as sign-off does and only swaps the drivers of the pins and
# nets still over their limits for stronger cells of the same function
# (runs/027), and a third splits the nets that sizing cannot mend; where it
# leaves misses, a fourth puts buffers along those nets' routed wires.
# Every round aims 5% under the slew and load limits. The later rounds read
# sign-off's own extraction, so the margin covers only what moves after the
# reading (legalization and rerouting of the new cells' nets), and the first
# round's misses on long wires are left to them.
#
# Mode func is timed after this session, by flow/eco_func.tcl on the database
# that this one writes.
#
# Runs inside the flow's environment (RESULTS_DIR, REPORTS_DIR, PLATFORM_DIR
# and the libraries), reads 5_3_fillcell.odb and writes 5_4_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(TPCC_SDC)
# Time the built trees, as sign-off does: the hold checks of scan_en depend on
# the arrivals of both clocks at their registers.
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TPCC_ROOT)/flow/hooks/pre_global_route.tcl

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_4_eco.txt
set report [open $report_file w]
source $::env(TPCC_ROOT)/flow/eco_procs.tcl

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

# Fourth round, only where the split left misses: buffers along the routed
# wires of the nets still over the limits
for {set round 1} {$round <= 2} {incr round} {
    lassign [violation_count] slew load
    if {$slew + $load == 0} break
    set before_cells [cell_snapshot]
    set before_nets [net_snapshot]
    global_route -start_incremental -allow_congestion
    if {[eco_path_split_round $round] == 0} {
        global_route -end_incremental -allow_congestion
        break
    }
    settle_changes $before_cells $before_nets {} "path split $round"
    global_route -end_incremental -allow_congestion
    set left [route_until_clean eco_path_$round]
    note "router violations after the path split $round: $left"
    eco_extract path_$round
    timing_line "extracted after the path split $round"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
