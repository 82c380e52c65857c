# Stepping A1: reset changes on spare inverters
#
# Each register bit whose reset value changes keeps its flop, its place and
# its scan chain. A spare inverting gate goes on the flop's data input and
# another on its functional output, so the flop stores the inverted bit and
# its reset value reads inverted. The chain stays on the flop's own output,
# so scan shift sees no inversion. A spare flop of the other reset type was
# not taken: its clock pin sits on the ungated clock tree, while these
# registers are clocked through the configuration bank's clock gate, and the
# bit would leave its chain.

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

# Pair each side of each bit with a free spare within the reach: the most
# constrained side first, each trying its nearest spares first, and a side
# that finds all of them taken moves an earlier side to another spare
set adjacent {}
foreach change $changes {
    set flop [lindex $change 0]
    set position [centre $flop]
    foreach side {d q} {
        set options {}
        foreach spare $spares {
            lassign $spare inst cluster kind
            set gap [distance $position [centre $inst]]
            if {$gap <= $reach} {
                lappend options [list $gap [lsearch $kinds $kind] $inst]
            }
        }
        set options [lsort -real -index 0 [lsort -integer -index 1 $options]]
        dict set adjacent "[$flop getName]/$side" $options
    }
}

proc assign {key} {
    global adjacent holder visited chosen
    foreach option [dict get $adjacent $key] {
        set spare [[lindex $option 2] getName]
        if {[dict exists $visited $spare]} continue
        dict set visited $spare 1
        if {![dict exists $holder $spare] || [assign [dict get $holder $spare]]} {
            dict set holder $spare $key
            dict set chosen $key [list [lindex $option 2] [lindex $option 0]]
            return 1
        }
    }
    return 0
}

set holder {}
set chosen {}
set order {}
dict for {key options} $adjacent {
    lappend order [list [llength $options] $key]
}
foreach item [lsort -integer -index 0 $order] {
    set visited {}
    assign [lindex $item 1]
}
# A side moved by a later one keeps only its last spare
set assigned {}
dict for {spare key} $holder {
    dict set assigned $key [dict get $chosen $key]
}
set chosen $assigned
set needed [expr {2 * [llength $changes]}]
set found 0
foreach spare $spares {
    foreach change $changes {
        if {[distance [centre [lindex $change 0]] [centre [lindex $spare 0]]] <= $reach} {
            incr found
            break
        }
    }
}
puts "a1_rewire: $needed spare gates needed, $found free within [expr {$reach / $dbu}] um of a changed bit"
if {[dict size $chosen] < $needed} {
    foreach change $changes {
        foreach side {d q} {
            set key "[[lindex $change 0] getName]/$side"
            if {![dict exists $chosen $key]} {
                puts "a1_rewire: no usable spare for $key"
            }
        }
    }
    error "a1_rewire: [expr {$needed - [dict size $chosen]}] of $needed sides found no usable spare"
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

# Apply the change bit by bit
set table [open $::env(TPCC_TABLE) w]
puts $table "register\tbefore\tafter\tside\tspare\tkind\tdistance_um\tnets"
set rerouted {}
foreach change $changes {
    lassign $change flop before after
    set name [$flop getName]
    set stem "eco_a1_[string trim [regsub -all {[^A-Za-z0-9]+} [regsub {\$_\w+_$} [string map {\\ {}} $name] {}] _] _]"

    # Data input: the old data net drives the spare, a new net feeds the flop
    lassign [dict get $chosen "$name/d"] inst gap
    regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
    set data_term [iterm $flop D]
    set data_net [$data_term getNet]
    set inverted_data [odb::dbNet_create $block "${stem}_d"]
    $data_term disconnect
    set touched [wire_inverter $inst $kind $data_net $inverted_data]
    $data_term connect $inverted_data
    set nets [lsort -unique [concat [list [$data_net getName] [$inverted_data getName]] $touched]]
    puts $table [format "%s\t%s\t%s\td\t%s\t%s\t%.1f\t%s" $name $before $after [$inst getName] $kind \
        [expr {$gap / $dbu}] [join $nets ,]]
    lappend rerouted {*}$nets

    # Output: the flop and its scan chain move to a new net, the functional
    # loads keep the old net and its wires, now behind the spare
    lassign [dict get $chosen "$name/q"] inst gap
    regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
    set output_term [iterm $flop Q]
    set output_net [$output_term getNet]
    set chain [scan_loads $output_net]
    if {[llength $chain] != 1} {
        error "a1_rewire: $name feeds [llength $chain] scan data pins, not one"
    }
    set chain [lindex $chain 0]
    if {[llength [$output_net getBTerms]] > 0} {
        error "a1_rewire: $name drives a port directly"
    }
    set stored [odb::dbNet_create $block "${stem}_q"]
    set nets [list [$output_net getName] [$stored getName] [[$chain getNet] getName]]
    $output_term disconnect
    $output_term connect $stored
    $chain disconnect
    $chain connect $stored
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

# The changed nets keep their old wires here. The router draws each of them
# again, so their old pieces on met4 and via3 go as well.
write_db $::env(TPCC_OUT_ODB)
write_def $::env(TPCC_OUT_DEF)
