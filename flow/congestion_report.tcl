# Congestion of a global route by GCell and layer

set odb $::env(TPCC_ODB)
set out $::env(TPCC_CONGESTION_DIR)
file mkdir $out
puts "congestion_report: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]

# Tell a routed database by its wires
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Refuse a database without a global route
if {$grid eq "NULL" || (!$routed && ![grt::have_routes])} {
    puts "congestion_report: FAIL $odb holds no global route"
    exit 1
}

# Report the saved routes with the flow's layer settings
# An incremental session without edits reroutes no net, so the router reports
# the overflow of the routes as saved and stores the use of each GCell. The
# adjustments are not kept in the database and must be given again. A routed
# database is only measured, because the router would count its wires as
# blockages and report the markers of an earlier route.
set log $out/router.log
file delete -force $log $out/congestion.rpt $out/wires.txt
if {!$routed} {
    source $::env(TPCC_ROOT)/flow/hooks/pre_global_route.tcl
    tee -file $log -quiet {global_route -start_incremental}
    tee -file $log -append [list global_route -end_incremental -congestion_report_file $out/congestion.rpt -verbose]
    foreach file [list $log $out/congestion.rpt] {
        if {![file exists $file]} {
            puts "congestion_report: FAIL the router wrote no $file"
            exit 1
        }
    }
}

# Write the outline and the grid lines in microns
proc microns {values} {
    set result {}
    foreach value $values {
        lappend result [expr {$value / double($::dbu)}]
    }
    return $result
}
proc box_microns {box} {
    return [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set gcells [open $out/gcells.txt w]
puts $gcells "design [$block getName] [file normalize $odb]"
puts $gcells "die [box_microns [$block getDieArea]]"
puts $gcells "core [box_microns [$block getCoreArea]]"
puts $gcells "grid_x [microns $xs]"
puts $gcells "grid_y [microns $ys]"

# Write the capacity and use of each GCell on the routing layers
# Capacity counts every track of the GCell, and use counts the blocked and
# derated tracks as well as the wires, so that use above capacity is the
# layer's overflow.
set routing_layers {}
set middle [expr {[llength $ys] / 2}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set total 0
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set total [expr {$total + [$grid getCapacity $layer $i $middle]}]
    }
    if {$total == 0} continue
    lappend routing_layers $layer
    puts $gcells "layer [$layer getName] [string tolower [$layer getDirection]] [expr {[$layer getPitch] / double($dbu)}]"
}
puts "congestion_report: layers [lmap layer $routing_layers {$layer getName}], [llength $xs] x [llength $ys] GCells"
if {!$routed} {
    foreach layer $routing_layers {
        set name [$layer getName]
        for {set i 0} {$i < [llength $xs]} {incr i} {
            for {set j 0} {$j < [llength $ys]} {incr j} {
                puts $gcells "gcell $name $i $j [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]"
            }
        }
    }
}
close $gcells

# Write the macros and their signal pins
set macros [open $out/macros.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    puts $macros "macro [$inst getName] [$inst getOrient] [box_microns [$inst getBBox]]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $macros "pin [$inst getName] [[$iterm getMTerm] getName] [box_microns [$iterm getBBox]]"
    }
}
close $macros

# Sum the length of detailed wires in each GCell and layer
# A segment is cut at the grid lines along its length and counted in the
# GCell of its middle across it.
proc gcell_index {lines value} {
    set index [lsearch -sorted -integer -bisect $lines $value]
    return [expr {$index < 0 ? 0 : $index}]
}
if {$routed} {
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    array set length {}
    set segments 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} continue
            set name [[$shape getTechLayer] getName]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            incr segments
            if {$x1 - $x0 >= $y1 - $y0} {
                set half [expr {($y1 - $y0) / 2}]
                set along_lines $xs
                set from [expr {$x0 + $half}]
                set to [expr {$x1 - $half}]
                set across [gcell_index $ys [expr {($y0 + $y1) / 2}]]
                set horizontal 1
            } else {
                set half [expr {($x1 - $x0) / 2}]
                set along_lines $ys
                set from [expr {$y0 + $half}]
                set to [expr {$y1 - $half}]
                set across [gcell_index $xs [expr {($x0 + $x1) / 2}]]
                set horizontal 0
            }
            if {$to <= $from} continue
            set first [gcell_index $along_lines $from]
            set last [gcell_index $along_lines $to]
            for {set k $first} {$k <= $last} {incr k} {
                set start [expr {max($from, [lindex $along_lines $k])}]
                set end $to
                if {$k + 1 < [llength $along_lines]} {
                    set end [expr {min($to, [lindex $along_lines [expr {$k + 1}]])}]
                }
                if {$end <= $start} continue
                set key [expr {$horizontal ? "$name $k $across" : "$name $across $k"}]
                if {![info exists length($key)]} {
                    set length($key) 0
                }
                incr length($key) [expr {$end - $start}]
            }
        }
    }

    set wires [open $out/wires.txt w]
    puts $wires "design [$block getName] [file normalize $odb]"
    foreach key [lsort [array names length]] {
        puts $wires "wire $key [expr {$length($key) / double($dbu)}]"
    }
    close $wires
    puts "congestion_report: $segments wire segments in [array size length] GCell layers"
}
puts "congestion_report: wrote $out"
