# ECO on the routed layout, mode func
#
# The ECO session before this one (flow/eco.tcl) times mode shift, where
# test_mode bypasses the reset synchronizers. No repair after routing timed
# mode func, and in release 1.1's first layout of A0 one recovery path from the
# core reset synchronizer missed by 0.284 ns at ss_100C_1v60 (runs/044): the
# repairs after global routing had strung the reset net's far end through a
# chain of 55 slew buffers (12.6 ns), whose wires detailed routing made longer
# than their estimate. This session times mode func on the extracted wires and
# mends the setup and recovery paths that keep less than the margin below:
#   - the routed wires are extracted by sign-off's extractor with its rules
#     (flow/eco_sizing.tcl), over the estimate of the incremental global
#     route, which then stands only for the wires of changed nets,
#   - the timing repair only sizes cells: it adds, removes and rebuilds none,
#     so the logic of stepping B0 stays as it is and no net is left to an
#     estimate,
#   - the sized cells are legalized with every other cell held, their nets
#     are routed again and extracted again, up to two rounds.
# The margin of 0.1 ns (0.75% of the period) covers what moves after the
# reading: the legalization of the sized cells and the rerouting of their nets.
# On the same parasitics the router's timer reads within 3.2 ps of sign-off's
# (runs/044, parasitics correlation), so the margin is not spent on the timer.
# Sizing up speeds paths that mode shift holds too, such as a register's output
# into the next scan input; the session reports hold of mode func at the fast
# corner, and sign-off times hold in both modes.
#
# Runs inside the flow's environment, reads 5_4_eco.odb and writes
# 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TPCC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TPCC_ROOT)/flow/hooks/pre_global_route.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_5_eco_func.txt
set report [open $report_file w]
source $::env(TPCC_ROOT)/flow/eco_procs.tcl
source $::env(TPCC_ROOT)/flow/eco_sizing.tcl

set func_setup_margin 0.1

# The worst setup and recovery ends, for the report
proc func_worst_ends {label} {
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 5 -format end
    }
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin slack]} {
            note [format "%s: %s %.3f ns" $label $pin $slack]
        }
    }
}

remove_fillers
set round 0
while 1 {
    global_route -start_incremental -allow_congestion
    estimate_parasitics -global_routing
    eco_extract func_$round
    timing_line "mode func, extracted, round $round"
    func_worst_ends "round $round"
    set worst [worst_slack -max]
    if {$worst >= $func_setup_margin || $round >= 2} {
        global_route -end_incremental -allow_congestion
        break
    }
    incr round
    set before_cells [cell_snapshot]
    set before_nets [net_snapshot]
    repair_timing -setup -setup_margin $func_setup_margin -sequence size -verbose
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name]} {
            error "eco_func: the sizing added cell $name"
        }
        set master [lindex [dict get $before_cells $name] 0]
        if {$master ne [[$inst getMaster] getName]} {
            note "round $round: $name $master -> [[$inst getMaster] getName]"
            incr sized
        }
    }
    note "round $round: $sized cells sized"
    if {$sized == 0} {
        global_route -end_incremental -allow_congestion
        break
    }
    settle_changes $before_cells $before_nets {} "round $round"
    global_route -end_incremental -allow_congestion
    set left [route_until_clean func_$round]
    note "router violations after round $round: $left"
}
note [format "mode func: worst setup or recovery slack %.3f ns after %d rounds (margin %.3f ns)" \
    [worst_slack -max] $round $func_setup_margin]

check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_func_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
