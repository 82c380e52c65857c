# Checks of the placed design in one mode

set mode $::env(TPCC_CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set failures {}
puts "ci_checks: mode $mode on $::env(TPCC_ODB)"

foreach lib $::env(TPCC_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(TPCC_ODB)
set block [ord::get_db_block]

# Record every query in the constraints that finds nothing
# Queries with -quiet are probes of the timer's own commands and are left out.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_checks_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::ci_checks_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(TPCC_SDC)
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# Constrained endpoints and clocks
# An endpoint that one mode leaves without a clocked arrival passes if another
# mode times it, as the reset synchronizers of the other domain in mode shift.
with_output_to_variable setup_text {
    check_setup -verbose -no_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
    lappend failures "check_setup reports:\n$setup_text"
}
with_output_to_variable endpoint_text {
    check_setup -verbose -unconstrained_endpoints
}
set loose {}
foreach line [split $endpoint_text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend loose $pin
    }
}
set loose_file [open $::env(TPCC_CHECKS)/unconstrained_$mode.txt w]
puts -nonewline $loose_file [join $loose "\n"]
close $loose_file
puts "ci_checks: [llength $loose] endpoints unconstrained in mode $mode"
set modes $::env(TPCC_CHECK_MODES)
if {$mode eq [lindex $modes end]} {
    foreach other [lrange $modes 0 end-1] {
        set other_file [open $::env(TPCC_CHECKS)/unconstrained_$other.txt]
        set other_loose [split [read $other_file] "\n"]
        close $other_file
        set loose [lmap pin $loose { if {$pin in $other_loose} { set pin } else continue }]
    }
    foreach pin $loose {
        lappend failures "endpoint $pin is unconstrained in every mode"
    }
}
with_output_to_variable unconstrained_text {
    report_checks -unconstrained -path_delay max -group_path_count 5 -format end
}
puts $unconstrained_text

# Macro placement
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}
puts "ci_checks: [llength $macros] macros checked"

# Supply connections
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        lappend failures "supply net $net_name has no grid"
    }
}
puts "ci_checks: $open_supplies supply pins open"

# Verdict
set report [open $::env(TPCC_CHECKS)/ci_checks_$mode.txt w]
foreach failure $failures {
    puts "ci_checks: FAIL $failure"
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    puts "ci_checks: mode $mode failed"
    exit 1
}
puts "ci_checks: mode $mode passed"
