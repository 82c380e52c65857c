# Stepping A1: reset changes by trading flops, and on spare inverters
#
# A bit whose reset value rises and one whose reset value falls trade flops,
# so that each flop's own reset gives the other bit's new value: the data
# nets and the functional loads move, and the flops keep their places,
# clocks, resets and scan chains. A bit left without a partner keeps its
# flop: a spare inverting gate goes on the flop's data input and another on
# its functional output, so the flop stores the inverted bit and its reset
# value reads inverted. The chain stays on the flop's own output, so scan
# shift sees no inversion. A spare flop of the other reset type was not
# taken: its clock pin sits on the ungated clock tree, while these registers
# are clocked through the configuration bank's clock gate, and the bit would
# leave its chain.

read_db $::env(TPCC_START_ODB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set reach [expr {$::env(TPCC_SPARE_REACH) * $dbu}]

# Spare gates that invert one input, with the other inputs held at the level
# that lets it through. Those that need no wire to the tie cell's high output
# come first.
set inverting {
    inv   {A Y {}}
    nor2  {A Y {B lo}}
    a21oi {B1 Y {A1 lo A2 lo}}
    nand2 {A Y {B hi}}
    o21ai {A1 Y {A2 lo B1 hi}}
    xor2  {A X {B hi}}
    mux2  {S X {A0 hi A1 lo}}
}
set kinds [dict keys $inverting]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc iterm {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "a1_rewire: [$inst getName] has no pin $pin"
    }
    return $term
}

# Collect the unused spare gates
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
    if {![dict exists $inverting $kind]} continue
    lassign [dict get $inverting $kind] input output constants
    set free 1
    if {[[iterm $inst $output] getNet] ne "NULL"} {
        set free 0
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || ![string match "spare_${cluster}_*" [$net getName]]} {
            set free 0
        }
    }
    if {$free} {
        lappend spares [list $inst $cluster $kind]
    }
}
puts "a1_rewire: [llength $spares] unused inverting spare gates"

# Unused spare OR and AND gates by cluster, for data inputs rebuilt below
set plain {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(or2|and2)$} [$inst getName] -> cluster kind]} continue
    if {[[iterm $inst X] getNet] ne "NULL"} continue
    dict set plain $cluster $kind $inst
}

# Read the changed register bits
set stream [open $::env(TPCC_CHANGES)]
set changes {}
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name before after
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        error "a1_rewire: register $name is not in the database"
    }
    lappend changes [list $flop $before $after]
}
close $stream
puts "a1_rewire: [llength $changes] register bits change their reset value"

# Time A0's layout in mode func at the slow corner on placement estimates,
# to rank the output sides by their slack
foreach lib $::env(TPCC_LIBS) {
    read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TPCC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_slack {flop} {
    set pin [get_pins -quiet "[$flop getName]/CLK"]
    if {[llength $pin] != 1} {
        error "a1_rewire: no clock pin on [$flop getName] for the timer"
    }
    set ends [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "a1_rewire: no timed path from [$flop getName]"
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} {
        error "a1_rewire: slack from [$flop getName] unreadable: $slack"
    }
    return $slack
}

# Least-cost assignment of rows to distinct columns (Kuhn-Munkres); a pair
# without a cost is never taken
proc assign_least_cost {costs rows columns} {
    set high 1e15
    for {set j 0} {$j <= $columns} {incr j} {
        set owner($j) 0
        set way($j) 0
        set column_potential($j) 0.0
    }
    for {set i 0} {$i <= $rows} {incr i} {
        set row_potential($i) 0.0
    }
    for {set i 1} {$i <= $rows} {incr i} {
        set owner(0) $i
        set j0 0
        for {set j 0} {$j <= $columns} {incr j} {
            set least($j) [expr {10 * $high}]
            set used($j) 0
        }
        while 1 {
            set used($j0) 1
            set i0 $owner($j0)
            set delta [expr {10 * $high}]
            set j1 -1
            for {set j 1} {$j <= $columns} {incr j} {
                if {$used($j)} continue
                set cost [expr {[dict exists $costs $i0,$j] ? [dict get $costs $i0,$j] : $high}]
                set reduced [expr {$cost - $row_potential($i0) - $column_potential($j)}]
                if {$reduced < $least($j)} {
                    set least($j) $reduced
                    set way($j) $j0
                }
                if {$least($j) < $delta} {
                    set delta $least($j)
                    set j1 $j
                }
            }
            for {set j 0} {$j <= $columns} {incr j} {
                if {$used($j)} {
                    set row_potential($owner($j)) [expr {$row_potential($owner($j)) + $delta}]
                    set column_potential($j) [expr {$column_potential($j) - $delta}]
                } else {
                    set least($j) [expr {$least($j) - $delta}]
                }
            }
            set j0 $j1
            if {$owner($j0) == 0} break
        }
        while {$j0 != 0} {
            set j1 $way($j0)
            set owner($j0) $owner($j1)
            set j0 $j1
        }
    }
    set result {}
    for {set j 1} {$j <= $columns} {incr j} {
        if {$owner($j) != 0 && [dict exists $costs $owner($j),$j]} {
            dict set result $owner($j) $j
        }
    }
    return $result
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Input pins of a net other than the one given, as centres with their box
proc other_loads {net skip} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || $term eq $skip} continue
        lappend found [centre [$term getInst]]
    }
    return $found
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "a1_rewire: net [$net getName] has no driving cell"
}

# Wire from a point to a group of pins: over to their box, then across it
proc wire_to {from points} {
    if {[llength $points] == 0} {
        return 0.0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    lassign $from x y
    set gap [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
    return [expr {$gap + ($x2 - $x1) + ($y2 - $y1)}]
}

# Output load limits at the slow corner, read from the cell library
set library_text {}
foreach lib $::env(TPCC_LIBS) {
    set stream [open $lib]
    append library_text [read $stream]
    close $stream
}
set limits {}
proc max_load {master} {
    global library_text limits
    if {![dict exists $limits $master]} {
        set start [string first "cell (\"$master\")" $library_text]
        if {$start < 0} {
            error "a1_rewire: $master is not in the cell library"
        }
        set next [string first "cell (\"" $library_text [expr {$start + 10}]]
        set body [string range $library_text $start [expr {$next < 0 ? "end" : $next}]]
        if {![regexp {max_capacitance\s*:\s*([0-9.]+)} $body -> farads]} {
            error "a1_rewire: no output load limit for $master"
        }
        dict set limits $master [expr {$farads * 1000.0}]
    }
    return [dict get $limits $master]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

# Scan data pins fed from a net, directly or through buffers
proc scan_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
            lappend found $term
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# The input pin on a net where its scan path starts: the scan data pin itself,
# or a buffer whose output leads only to that pin, through buffers alone. The
# flop's new net takes that pin, so the buffers keep their nets and wires: a
# scan data pin moved off a buffer's net left the buffer driving a net without
# a load, whose old wiring the router neither kept nor drew again.
proc scan_only {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach term [$net getITerms] {
        # Antenna diodes are no loads of the path
        if {[$term isInputSignal] && ![string match "*__diode_*" [[[$term getInst] getMaster] getName]]} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set term [lindex $loads 0]
    if {[[$term getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$term getInst]
    if {![is_buffer $inst]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            set next [$output getNet]
            return [expr {$next ne "NULL" && [scan_only $next]}]
        }
    }
    return 0
}
proc scan_entry {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
            lappend found $term
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [scan_only [$output getNet]]} {
                    lappend found $term
                }
            }
        }
    }
    return $found
}

# Every side of every bit gets its own spare, by a least-cost assignment.
# A side's cost is the load of each net it creates, estimated at 0.2 fF/um
# of wire and 2.5 fF a pin, over the load limit of the net's driver, plus
# the spare gate's own delay in the same terms. Output sides are weighted by
# the register's slack in A0, because their spare drives the functional
# loads; an output side's flop drives the spare and the start of its scan
# path. A pairing that loads a driver past 75% of its limit is not taken:
# the margin covers detours of the routed wire. Output sides' wire counts
# q_detour times: routed through the held wiring, the changed nets came out
# 1.1 to 3.1 times the half-perimeter of their pins, and at 1.4 and more some
# output side found no spare (runs/057).
set wire_ff [expr {0.2 / $dbu}]
set pin_ff 2.5
set share 0.75
set q_detour 1.3
set intrinsic {inv 0.0 nand2 0.08 nor2 0.15 o21ai 0.15 a21oi 0.15 xor2 0.25 mux2 0.25}
set input_ff {inv 4.5 nand2 4.4 nor2 4.4 o21ai 4.8 a21oi 4.4 xor2 9.1 mux2 3.1}

# Ways to keep each flop's scan path on the flop's own output. "pin": the
# pin where the path starts (the scan data pin, or a buffer that leads only
# to it) moves to the flop's new net. "buffer": where the path passes a
# buffer that also drives functional loads, that buffer's input moves to the
# flop's new net and its functional loads move behind the spare, so that the
# buffer still drives the long way to the scan data pin. Each option gives
# the point that the flop's new net must reach, the loads that it adds to the
# spare's net and the pins that move.
proc is_diode {term} {
    return [string match "*__diode_*" [[[$term getInst] getMaster] getName]]
}
proc output_net_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}
proc scan_options {output_net} {
    set options {}
    set entry [scan_entry $output_net]
    if {[llength $entry] > 1} {
        error "a1_rewire: [$output_net getName]'s scan path starts at [llength $entry] of its pins, not one"
    }
    if {[llength $entry] == 1} {
        set term [lindex $entry 0]
        return [list [list pin [centre [$term getInst]] {} $term {}]]
    }
    set chain [scan_loads $output_net]
    if {[llength $chain] != 1} {
        error "a1_rewire: [$output_net getName] feeds [llength $chain] scan data pins, not one"
    }
    set chain [lindex $chain 0]
    lappend options [list pin [centre [$chain getInst]] {} $chain {}]
    foreach term [$output_net getITerms] {
        if {![$term isInputSignal] || ![is_buffer [$term getInst]]} continue
        set next [output_net_of [$term getInst]]
        if {$next eq "NULL" || [lsearch -exact [scan_loads $next] $chain] < 0} continue
        set path {}
        set functional {}
        foreach load [$next getITerms] {
            if {![$load isInputSignal] || [is_diode $load]} continue
            set inst [$load getInst]
            if {$load eq $chain} {
                lappend path $load
            } elseif {[is_buffer $inst] && [output_net_of $inst] ne "NULL" &&
                      [lsearch -exact [scan_loads [output_net_of $inst]] $chain] >= 0} {
                lappend path $load
            } else {
                lappend functional $load
            }
        }
        if {[llength $path] != 1 || [llength $functional] == 0 || [llength [$next getBTerms]] > 0} continue
        lappend options [list buffer [centre [$term getInst]] [lmap load $functional {centre [$load getInst]}] \
            $term $functional]
    }
    return $options
}
set scan_ways [dict create]
foreach change $changes {
    set flop [lindex $change 0]
    dict set scan_ways $flop [scan_options [[iterm $flop Q] getNet]]
}
set way_of [dict create]

set sides {}
foreach change $changes {
    set flop [lindex $change 0]
    set slack [output_slack $flop]
    lappend sides [list $flop d $slack] [list $flop q $slack]
}
set costs {}
set row 0
foreach item $sides {
    incr row
    lassign $item flop side slack
    set position [centre $flop]
    set flop_limit [max_load [[$flop getMaster] getName]]
    set column 0
    foreach spare $spares {
        incr column
        lassign $spare inst cluster kind
        set place [centre $inst]
        if {[distance $position $place] > $reach} continue
        set spare_limit [max_load [[$inst getMaster] getName]]
        if {$side eq "q"} {
            # The flop drives the spare and its scan data pin; the spare drives the loads
            set net [[iterm $flop Q] getNet]
            set weight [expr {1.0 + pow(2.0 / max($slack, 0.25), 2)}]
            set cost ""
            set index 0
            foreach way [dict get $scan_ways $flop] {
                lassign $way mode way_place extra moved
                set loads [concat [other_loads $net $moved] $extra]
                set flop_load [expr {$q_detour * $wire_ff * [wire_to $position [list $place $way_place]] + \
                    2 * $pin_ff}]
                set spare_load [expr {$q_detour * $wire_ff * [wire_to $place $loads] + $pin_ff * [llength $loads]}]
                if {$flop_load <= $share * $flop_limit && $spare_load <= $share * $spare_limit} {
                    set way_cost [expr {$weight * ($flop_load / $flop_limit + $spare_load / $spare_limit + \
                        [dict get $intrinsic $kind])}]
                    if {$cost eq "" || $way_cost < $cost} {
                        set cost $way_cost
                        dict set way_of "[$flop getName]/[$inst getName]" $index
                    }
                }
                incr index
            }
            if {$cost eq ""} continue
        } else {
            # The old data net's driver drives the spare; the spare drives the flop's data pin
            set data_term [iterm $flop D]
            set net [$data_term getNet]
            set driver [driver_of $net]
            set driver_limit [max_load [[$driver getMaster] getName]]
            set others [other_loads $net $data_term]
            set driver_load [expr {$wire_ff * [wire_to [centre $driver] [concat $others [list $place]]] + \
                $pin_ff * [llength $others] + [dict get $input_ff $kind]}]
            set spare_load [expr {$wire_ff * [manhattan $place $position] + $pin_ff}]
            if {$driver_load > $share * $driver_limit || $spare_load > $share * $spare_limit} continue
            set cost [expr {$driver_load / $driver_limit + $spare_load / $spare_limit + [dict get $intrinsic $kind]}]
        }
        dict set costs $row,$column [expr {round($cost * 1e6)}]
    }
}
set row 0
foreach item $sides {
    incr row
    set count 0
    for {set column 1} {$column <= [llength $spares]} {incr column} {
        if {[dict exists $costs $row,$column]} {
            incr count
        }
    }
    puts "a1_rewire: [[lindex $item 0] getName] [lindex $item 1] side, $count usable spares"
}

# Pairs of bits that trade flops. A bit whose reset value rises sits on a
# flop that resets to 0, one whose reset value falls on a flop that sets to
# 1: each can move to the other's flop, whose own reset then gives the new
# value with no gate added. The data nets and the functional loads change
# flops, and each flop keeps its scan path (the pin where it starts moves
# with the flop's output). Both flops must take one clock and one reset,
# through the same buffers and inverters from their source, and their
# drivers must reach the other flop within the load share. A pair's cost
# is the load it puts on the four drivers, each over its limit; a bit left
# without a partner costs the pair penalty plus its cheapest spares, so
# that as many bits pair as can and those left are the ones that spares
# serve best. Bits without a partner take spare gates as above.
proc reset_level {flop} {
    set reset [expr {[$flop findITerm RESET_B] ne "NULL"}]
    set set [expr {[$flop findITerm SET_B] ne "NULL"}]
    if {$reset == $set} {
        return ""
    }
    return [expr {$reset ? 0 : 1}]
}
proc is_inverter {inst} {
    return [regexp {__(inv|clkinv|clkinvlp)_\d+$} [[$inst getMaster] getName]]
}
# The net that a net's signal comes from through buffers and inverters,
# with the number of inversions on the way
proc source_of {net} {
    set inversions 0
    while 1 {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
            return [list [$net getName] [expr {$inversions % 2}]]
        }
        set input ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input [$term getNet]
            }
        }
        if {$input eq ""} {
            return [list [$net getName] [expr {$inversions % 2}]]
        }
        if {[is_inverter $driver]} {
            incr inversions
        }
        set net $input
    }
}
proc reset_pin {flop} {
    return [iterm $flop [expr {[reset_level $flop] == 0 ? "RESET_B" : "SET_B"}]]
}
# Load that flop 'to' would put on the drivers of flop 'from's bit, as the
# ratio of each to its limit: the data net's driver reaching 'to's data pin,
# and 'to' driving 'from's functional loads and its own scan path
proc take_ratios {from to} {
    global wire_ff pin_ff q_detour scan_ways
    set data_term [iterm $from D]
    set net [$data_term getNet]
    set driver [driver_of $net]
    set others [other_loads $net $data_term]
    set d_load [expr {$wire_ff * [wire_to [centre $driver] [concat $others [list [centre $to]]]] + \
        $pin_ff * ([llength $others] + 1)}]
    set from_entry [lindex [lindex [dict get $scan_ways $from] 0] 3]
    set to_entry [lindex [lindex [dict get $scan_ways $to] 0] 3]
    set loads [concat [other_loads [[iterm $from Q] getNet] $from_entry] [list [centre [$to_entry getInst]]]]
    set q_load [expr {$q_detour * $wire_ff * [wire_to [centre $to] $loads] + $pin_ff * [llength $loads]}]
    return [list [expr {$d_load / [max_load [[$driver getMaster] getName]]}] \
        [expr {$q_load / [max_load [[$to getMaster] getName]]}]]
}
set rising {}
set falling {}
foreach change $changes {
    lassign $change flop before after
    if {[reset_level $flop] ne $before} {
        error "a1_rewire: [$flop getName] resets to [reset_level $flop], not to its bit's value $before in A0"
    }
    if {$before == 0} {
        lappend rising $flop
    } else {
        lappend falling $flop
    }
}
# Least cost of a bit left to spare gates: its cheapest data and output
# sides, a rebuilt data side counted as one whole limit
proc alone_cost {flop} {
    global sides costs spares
    set total 0.0
    set row 0
    foreach item $sides {
        incr row
        if {[lindex $item 0] ne $flop} continue
        set least ""
        for {set column 1} {$column <= [llength $spares]} {incr column} {
            if {[dict exists $costs $row,$column]} {
                set cost [expr {[dict get $costs $row,$column] / 1e6}]
                if {$least eq "" || $cost < $least} {
                    set least $cost
                }
            }
        }
        if {$least eq ""} {
            if {[lindex $item 1] eq "d" &&
                [regexp {__o2[12]ai_\d+$} [[[driver_of [[iterm $flop D] getNet]] getMaster] getName]]} {
                set least 1.0
            } else {
                return ""
            }
        }
        set total [expr {$total + $least}]
    }
    return $total
}
set pair_penalty 10.0
if {[llength $rising] >= [llength $falling]} {
    set many $rising
    set few $falling
} else {
    set many $falling
    set few $rising
}
set pair_costs {}
set i 0
foreach a $many {
    incr i
    set j 0
    foreach b $few {
        incr j
        if {[source_of [[iterm $a CLK] getNet]] ne [source_of [[iterm $b CLK] getNet]] ||
            [source_of [[reset_pin $a] getNet]] ne [source_of [[reset_pin $b] getNet]]} continue
        set ratios [concat [take_ratios $a $b] [take_ratios $b $a]]
        if {[tcl::mathfunc::max {*}$ratios] > $share} continue
        dict set pair_costs $i,$j [expr {round([tcl::mathop::+ {*}$ratios] * 1e6)}]
    }
    set alone [alone_cost $a]
    if {$alone ne ""} {
        dict set pair_costs $i,[expr {[llength $few] + $i}] [expr {round(($pair_penalty + $alone) * 1e6)}]
    }
}
set matched [assign_least_cost $pair_costs [llength $many] [expr {[llength $few] + [llength $many]}]]
set partner [dict create]
set i 0
foreach a $many {
    incr i
    if {![dict exists $matched $i]} {
        error "a1_rewire: [$a getName] finds neither a partner flop nor spare gates"
    }
    set j [dict get $matched $i]
    if {$j > [llength $few]} {
        puts "a1_rewire: [$a getName] keeps its flop, on spare gates"
        continue
    }
    set b [lindex $few [expr {$j - 1}]]
    dict set partner $a $b
    dict set partner $b $a
    puts [format "a1_rewire: %s and %s trade flops, %.1f um apart, cost %.3f" [$a getName] [$b getName] \
        [expr {[distance [centre $a] [centre $b]] / $dbu}] [expr {[dict get $pair_costs $i,$j] / 1e6}]]
}
# The paired bits leave the spare assignment
set row 0
set kept_sides {}
set kept_costs {}
set kept_row 0
foreach item $sides {
    incr row
    if {[dict exists $partner [lindex $item 0]]} continue
    incr kept_row
    lappend kept_sides $item
    for {set column 1} {$column <= [llength $spares]} {incr column} {
        if {[dict exists $costs $row,$column]} {
            dict set kept_costs $kept_row,$column [dict get $costs $row,$column]
        }
    }
}
set sides $kept_sides
set costs $kept_costs
# A data side that no inverting spare can serve is rebuilt instead, when
# its driver is an o21ai or an o22ai: the flop's inverted data, (A1 | A2) & B1
# or (A1 | A2) & (B1 | B2), comes from spare gates fed by the driver's own
# inputs, whose drivers are strong enough for the wire. The driver keeps its
# inputs and loses its load.
set rebuilt {}
set chosen_rebuilt {}
set row 0
set kept_sides {}
set kept_costs {}
set kept_row 0
foreach item $sides {
    incr row
    lassign $item flop side slack
    set count 0
    for {set column 1} {$column <= [llength $spares]} {incr column} {
        if {[dict exists $costs $row,$column]} {
            incr count
        }
    }
    if {$side eq "d" && $count == 0} {
        set driver [driver_of [[iterm $flop D] getNet]]
        if {[regexp {__o2[12]ai_\d+$} [[$driver getMaster] getName]]} {
            dict set rebuilt [$flop getName] $driver
            puts "a1_rewire: [$flop getName] data side rebuilt, its driver [$driver getName] reaches no spare"
            continue
        }
    }
    incr kept_row
    lappend kept_sides $item
    for {set column 1} {$column <= [llength $spares]} {incr column} {
        if {[dict exists $costs $row,$column]} {
            dict set kept_costs $kept_row,$column [dict get $costs $row,$column]
        }
    }
}
# Each rebuilt data side takes a cluster within the reach whose spares can
# form the gates: for an o21ai a spare OR and AND, or else a spare o21ai and
# inverter; for an o22ai a spare OR for B1 | B2, then a spare o21ai and
# inverter. The loads that earlier rebuilds added to the shared input nets
# count too.
set forms_of {
    o21ai {{or2 and2 plain} {o21ai inv inverting}}
    o22ai {{or2 o21ai inv mixed}}
}
set inputs_of {o21ai {A1 A2 B1} o22ai {A1 A2 B1 B2}}
set reserved {}
set extra {}
set recipes {}
proc free_pair {cluster form} {
    global plain spares reserved
    set pool [lindex $form end]
    if {$pool eq "mixed"} {
        # The OR from the cluster's plain gates, the rest from its inverting spares
        if {![dict exists $plain $cluster or2]} {
            return {}
        }
        set rest [free_pair $cluster [list {*}[lrange $form 1 end-1] inverting]]
        if {$rest eq ""} {
            return {}
        }
        return [list [dict get $plain $cluster or2] {*}$rest]
    }
    lassign $form first second
    if {$pool eq "plain"} {
        if {[dict exists $plain $cluster $first] && [dict exists $plain $cluster $second]} {
            return [list [dict get $plain $cluster $first] [dict get $plain $cluster $second]]
        }
        return {}
    }
    set found {}
    foreach kind [list $first $second] {
        set match ""
        foreach spare $spares {
            lassign $spare inst spare_cluster spare_kind
            if {$spare_cluster eq $cluster && $spare_kind eq $kind && ![dict exists $reserved [$inst getName]]} {
                set match $inst
            }
        }
        if {$match eq ""} {
            return {}
        }
        lappend found $match
    }
    return $found
}
set clusters [lsort -unique [concat [dict keys $plain] [lmap spare $spares {lindex $spare 1}]]]
dict for {name driver} $rebuilt {
    set flop [$block findInst $name]
    set position [centre $flop]
    regexp {__(o2[12]ai)_\d+$} [[$driver getMaster] getName] -> driver_kind
    set inputs [lmap pin [dict get $inputs_of $driver_kind] {[iterm $driver $pin] getNet}]
    set best {}
    foreach cluster $clusters {
        foreach form [dict get $forms_of $driver_kind] {
            set pair [free_pair $cluster $form]
            if {$pair eq ""} continue
            set place [centre [lindex $pair end]]
            if {[distance $position $place] > $reach} continue
            set worst 0.0
            foreach net $inputs {
                set source [driver_of $net]
                set added [expr {[dict exists $extra [$net getName]] ? [dict get $extra [$net getName]] : {}}]
                set points [concat [other_loads $net NULL] $added [list $place]]
                set load [expr {($wire_ff * [wire_to [centre $source] $points] + $pin_ff * [llength $points]) / \
                    [max_load [[$source getMaster] getName]]}]
                set worst [expr {max($worst, $load)}]
            }
            set out_load [expr {($wire_ff * [manhattan $place $position] + $pin_ff) / \
                [max_load [[[lindex $pair end] getMaster] getName]]}]
            set worst [expr {max($worst, $out_load)}]
            if {$worst > $share} continue
            if {$best eq "" || $worst < [lindex $best 0]} {
                set best [list $worst $cluster $form $pair $place]
            }
        }
    }
    if {$best eq ""} {
        error "a1_rewire: no spare gate pair within reach can rebuild the data input of $name"
    }
    lassign $best worst cluster form pair place
    set pool [lindex $form end]
    if {$pool eq "plain"} {
        dict unset plain $cluster
    } else {
        if {$pool eq "mixed"} {
            dict unset plain $cluster or2
        }
        foreach inst $pair {
            dict set reserved [$inst getName] 1
        }
    }
    foreach net $inputs {
        dict lappend extra [$net getName] $place
    }
    dict set recipes $name [lrange $form 0 end-1]
    dict set chosen_rebuilt "$name/d" [list $pair [distance $position $place]]
    puts [format "a1_rewire: %s data side on %s, worst load %.2f of a limit" \
        $name [join [lmap inst $pair {$inst getName}] " and "] $worst]
}

# Take the reserved spares out of the assignment
set column 0
foreach spare $spares {
    incr column
    if {![dict exists $reserved [[lindex $spare 0] getName]]} continue
    for {set row 1} {$row <= [llength $kept_sides]} {incr row} {
        dict unset kept_costs $row,$column
    }
}
set sides $kept_sides
set costs $kept_costs
set pairs [assign_least_cost $costs [llength $sides] [llength $spares]]
set chosen {}
set row 0
foreach item $sides {
    incr row
    lassign $item flop side slack
    if {![dict exists $pairs $row]} continue
    set column [dict get $pairs $row]
    set inst [lindex [lindex $spares [expr {$column - 1}]] 0]
    dict set chosen "[$flop getName]/$side" [list $inst [distance [centre $flop] [centre $inst]]]
    puts [format "a1_rewire: %s %s side on %s, cost %.3f, slack %.3f ns in A0 on placement estimates" \
        [$flop getName] $side [$inst getName] [expr {[dict get $costs $row,$column] / 1e6}] $slack]
}
dict for {key value} $chosen_rebuilt {
    dict set chosen $key $value
}
# The bits that keep their flops
set alone {}
foreach change $changes {
    if {![dict exists $partner [lindex $change 0]]} {
        lappend alone $change
    }
}
set needed [expr {2 * [llength $alone] - [dict size $rebuilt]}]
set found 0
foreach spare $spares {
    foreach change $alone {
        if {[distance [centre [lindex $change 0]] [centre [lindex $spare 0]]] <= $reach} {
            incr found
            break
        }
    }
}
puts "a1_rewire: $needed inverting spare gates needed, $found free within [expr {$reach / $dbu}] um of a changed bit"
if {[dict size $chosen] < 2 * [llength $alone]} {
    foreach change $alone {
        foreach side {d q} {
            set key "[[lindex $change 0] getName]/$side"
            if {![dict exists $chosen $key]} {
                puts "a1_rewire: no usable spare for $key"
            }
        }
    }
    error "a1_rewire: [expr {2 * [llength $alone] - [dict size $chosen]}] of [expr {2 * [llength $alone]}] sides found no usable spare"
}

# Wire a spare as an inverter from one net to another
proc wire_inverter {inst kind from to} {
    global inverting block
    lassign [dict get $inverting $kind] input output constants
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    set touched {}

    # Lift the spare's and its ties' protection from sizing for the edit
    $inst setDoNotTouch 0
    foreach level {lo hi} {
        [$block findNet "spare_${cluster}_$level"] setDoNotTouch 0
    }
    set term [iterm $inst $input]
    lappend touched [[$term getNet] getName]
    $term disconnect
    $term connect $from
    foreach {pin level} $constants {
        set tie [$block findNet "spare_${cluster}_$level"]
        if {$tie eq "NULL"} {
            error "a1_rewire: no tie net spare_${cluster}_$level"
        }
        set term [iterm $inst $pin]
        if {[[$term getNet] getName] ne [$tie getName]} {
            lappend touched [[$term getNet] getName] [$tie getName]
            $term disconnect
            $term connect $tie
        }
    }
    [iterm $inst $output] connect $to
    $inst setDoNotTouch 1
    foreach level {lo hi} {
        [$block findNet "spare_${cluster}_$level"] setDoNotTouch 1
    }
    return $touched
}

# Rebuild a data input from its driver's inputs on spare gates: an o21ai's
# (A1 | A2) & B1 on a spare OR and AND, or on a spare o21ai and inverter; an
# o22ai's (A1 | A2) & (B1 | B2) on a spare OR (B1 | B2), o21ai and inverter.
# The driver's output is left open and its old net removed.
proc rebuild_data {driver recipe gates data_term data_net inverted_data middle_name} {
    global block removed
    regexp {^spare_(\d+)_} [[lindex $gates 0] getName] -> cluster
    set touched {}
    foreach inst $gates {
        $inst setDoNotTouch 0
    }
    foreach level {lo hi} {
        [$block findNet "spare_${cluster}_$level"] setDoNotTouch 0
    }
    set a1 [[iterm $driver A1] getNet]
    set a2 [[iterm $driver A2] getNet]
    set b1 [[iterm $driver B1] getNet]
    set middles {}
    for {set index 1} {$index < [llength $gates]} {incr index} {
        lappend middles [odb::dbNet_create $block [expr {$index == 1 ? $middle_name : "${middle_name}$index"}]]
    }
    lassign $gates first second third
    lassign $middles middle later
    switch -- [join $recipe +] {
        or2+and2 {
            set wiring [list $first A $a1 $first B $a2 $second A $middle $second B $b1]
            set outputs [list $first X $middle $second X $inverted_data]
        }
        o21ai+inv {
            set wiring [list $first A1 $a1 $first A2 $a2 $first B1 $b1 $second A $middle]
            set outputs [list $first Y $middle $second Y $inverted_data]
        }
        or2+o21ai+inv {
            set b2 [[iterm $driver B2] getNet]
            set wiring [list $first A $b1 $first B $b2 $second A1 $a1 $second A2 $a2 $second B1 $middle \
                $third A $later]
            set outputs [list $first X $middle $second Y $later $third Y $inverted_data]
        }
        default {
            error "a1_rewire: no rebuild for the gates [join $recipe +]"
        }
    }
    foreach {inst pin net} $wiring {
        set term [iterm $inst $pin]
        lappend touched [[$term getNet] getName] [$net getName]
        $term disconnect
        $term connect $net
    }
    foreach {inst pin net} $outputs {
        [iterm $inst $pin] connect $net
    }
    $data_term disconnect
    $data_term connect $inverted_data
    [iterm $driver Y] disconnect
    if {[llength [$data_net getITerms]] != 0 || [llength [$data_net getBTerms]] != 0} {
        error "a1_rewire: [$data_net getName] still has pins after the rebuild"
    }
    lappend removed [$data_net getName]
    odb::dbNet_destroy $data_net
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    foreach level {lo hi} {
        [$block findNet "spare_${cluster}_$level"] setDoNotTouch 1
    }
    foreach net $middles {
        lappend touched [$net getName]
    }
    lappend touched [$inverted_data getName]
    return [lsort -unique $touched]
}

# Apply the change bit by bit
set table [open $::env(TPCC_TABLE) w]
puts $table "register\tbefore\tafter\tside\tspare\tkind\tdistance_um\tnets"
set rerouted {}
set removed {}
# Pairs trade flops: the data nets change data pins, the output pins change
# nets, and the pin where each flop's scan path starts follows its flop
proc swap_bits {a b} {
    global scan_ways removed
    set a_data [iterm $a D]
    set b_data [iterm $b D]
    set a_data_net [$a_data getNet]
    set b_data_net [$b_data getNet]
    $a_data disconnect
    $b_data disconnect
    $a_data connect $b_data_net
    $b_data connect $a_data_net
    set a_output [iterm $a Q]
    set b_output [iterm $b Q]
    set a_net [$a_output getNet]
    set b_net [$b_output getNet]
    foreach net [list $a_net $b_net] {
        if {[llength [$net getBTerms]] > 0} {
            error "a1_rewire: [$net getName] drives a port directly"
        }
    }
    set a_entry [lindex [lindex [dict get $scan_ways $a] 0] 3]
    set b_entry [lindex [lindex [dict get $scan_ways $b] 0] 3]
    set a_left [$a_entry getNet]
    set b_left [$b_entry getNet]
    $a_output disconnect
    $b_output disconnect
    $a_output connect $b_net
    $b_output connect $a_net
    $a_entry disconnect
    $b_entry disconnect
    $a_entry connect $b_net
    $b_entry connect $a_net
    set nets [list [$a_data_net getName] [$b_data_net getName] [$a_net getName] [$b_net getName]]
    # A scan data pin taken from behind a buffer with other loads leaves that
    # buffer's net; a net left with its driver alone goes
    foreach left [list $a_left $b_left] {
        if {$left eq $a_net || $left eq $b_net} continue
        set loads 0
        foreach term [$left getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$left getBTerms]] == 0} {
            foreach term [$left getITerms] {
                $term disconnect
            }
            lappend removed [$left getName]
            odb::dbNet_destroy $left
        } else {
            lappend nets [$left getName]
        }
    }
    return [lsort -unique $nets]
}
set swapped {}
dict for {a b} $partner {
    if {[dict exists $swapped $b]} continue
    dict set swapped $a 1
    set gap [expr {[distance [centre $a] [centre $b]] / $dbu}]
    set nets [swap_bits $a $b]
    foreach {flop other} [list $a $b $b $a] {
        set change [lsearch -exact -inline -index 0 $changes $flop]
        lassign $change - before after
        foreach side {d q} {
            puts $table [format "%s\t%s\t%s\t%s\t%s\tflop\t%.1f\t%s" [$flop getName] $before $after $side \
                [$other getName] $gap [join $nets ,]]
        }
    }
    lappend rerouted {*}$nets
}
foreach change $alone {
    lassign $change flop before after
    set name [$flop getName]
    set stem "eco_a1_[string trim [regsub -all {[^A-Za-z0-9]+} [regsub {\$_\w+_$} [string map {\\ {}} $name] {}] _] _]"

    # Data input: the old data net drives the spare, a new net feeds the flop
    set data_term [iterm $flop D]
    set data_net [$data_term getNet]
    set inverted_data [odb::dbNet_create $block "${stem}_d"]
    if {[dict exists $rebuilt $name]} {
        lassign [dict get $chosen "$name/d"] gates gap
        set recipe [dict get $recipes $name]
        set nets [rebuild_data [dict get $rebuilt $name] $recipe $gates $data_term $data_net $inverted_data \
            "${stem}_m"]
        puts $table [format "%s\t%s\t%s\td\t%s\t%s\t%.1f\t%s" $name $before $after \
            [join [lmap inst $gates {$inst getName}] +] [join $recipe +] [expr {$gap / $dbu}] [join $nets ,]]
    } else {
        lassign [dict get $chosen "$name/d"] inst gap
        regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
        $data_term disconnect
        set touched [wire_inverter $inst $kind $data_net $inverted_data]
        $data_term connect $inverted_data
        set nets [lsort -unique [concat [list [$data_net getName] [$inverted_data getName]] $touched]]
        puts $table [format "%s\t%s\t%s\td\t%s\t%s\t%.1f\t%s" $name $before $after [$inst getName] $kind \
            [expr {$gap / $dbu}] [join $nets ,]]
    }
    lappend rerouted {*}$nets

    # Output: the flop and its scan chain move to a new net, the functional
    # loads keep the old net and its wires, now behind the spare
    lassign [dict get $chosen "$name/q"] inst gap
    regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
    set output_term [iterm $flop Q]
    set output_net [$output_term getNet]
    if {[llength [$output_net getBTerms]] > 0} {
        error "a1_rewire: $name drives a port directly"
    }
    lassign [lindex [dict get $scan_ways $flop] [dict get $way_of "$name/[$inst getName]"]] mode - - moved functional
    set stored [odb::dbNet_create $block "${stem}_q"]
    set nets [list [$output_net getName] [$stored getName]]
    $output_term disconnect
    $output_term connect $stored
    set left [$moved getNet]
    $moved disconnect
    $moved connect $stored
    if {$mode eq "buffer"} {
        # The buffer's functional loads take the spare's inverted bit
        lappend nets [[[lindex $functional 0] getNet] getName]
        foreach load $functional {
            $load disconnect
            $load connect $output_net
        }
    } elseif {$left ne $output_net} {
        # A buffer on the way also drives other loads: the scan data pin
        # itself moves, and a net left with its driver alone goes
        lappend nets [$left getName]
        set loads 0
        foreach term [$left getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$left getBTerms]] == 0} {
            set nets [lrange $nets 0 end-1]
            foreach term [$left getITerms] {
                $term disconnect
            }
            lappend removed [$left getName]
            odb::dbNet_destroy $left
        }
    }
    puts "a1_rewire: $name's scan path kept by its [lindex {{pin} {buffer}} [expr {$mode eq "buffer"}]] way"
    lappend nets {*}[wire_inverter $inst $kind $stored $output_net]
    set nets [lsort -unique $nets]
    puts $table [format "%s\t%s\t%s\tq\t%s\t%s\t%.1f\t%s" $name $before $after [$inst getName] $kind \
        [expr {$gap / $dbu}] [join $nets ,]]
    lappend rerouted {*}$nets
}
close $table

# Nets whose pins changed, for the router
set rerouted [lsort -unique $rerouted]
set stream [open $::env(TPCC_NETS) w]
puts $stream [join $rerouted "\n"]
close $stream
puts "a1_rewire: [llength $rerouted] nets change their pins"
set stream [open $::env(TPCC_REMOVED) w]
puts -nonewline $stream [join $removed "\n"]
close $stream
puts "a1_rewire: [llength $removed] nets removed"

# The changed nets keep their old wires here; the route of the changed nets
# (flow/a1_route.tcl) takes them out and draws each net again, so their old
# pieces on met4 and via3 go as well.
write_db $::env(TPCC_OUT_ODB)
write_def $::env(TPCC_OUT_DEF)
