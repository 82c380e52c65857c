# Picture of stepping A1's change

foreach lef $::env(TPCC_LEFS) {
    read_lef $lef
}
read_def $::env(TPCC_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Show the cells and SRAMs without wires, so the highlights stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Highlight the rerouted nets, the spares that the change uses and the
# changed registers, each in a group of its own
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set stream [open $::env(TPCC_NETS)]
set nets [split [string trim [read $stream]] "\n"]
close $stream
foreach name $nets {
    gui::highlight_net $name 0
}
set stream [open $::env(TPCC_BITS)]
set rows [lrange [split [string trim [read $stream]] "\n"] 1 end]
close $stream
set area {}
foreach row $rows {
    lassign [split $row "\t"] register before after side spare kind
    set marked [list $register 2]
    # A partner flop is a changed register itself, marked on its own row
    if {$kind ne "flop"} {
        foreach name [split $spare +] {
            lappend marked $name 1
        }
    }
    foreach {name group} $marked {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "a1_picture: no cell $name"
        }
        gui::highlight_inst $name $group
        set box [$inst getBBox]
        if {$area eq ""} {
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
puts "a1_picture: [llength $nets] nets, [llength $rows] sides of changed registers highlighted"

# Name the spare clusters that the change draws on
set clusters {}
foreach row $rows {
    if {![regexp {^spare_(\d+)_} [lindex [split $row "\t"] 4] -> cluster]} continue
    dict lappend clusters $cluster [[$block findInst [lindex [split [lindex [split $row "\t"] 4] +] 0]] getBBox]
}
dict for {cluster boxes} $clusters {
    set box [lindex $boxes 0]
    gui::add_label [expr {[$box xMax] / double($dbu) + 4}] [expr {[$box yMax] / double($dbu) + 4}] \
        "spares $cluster"
}

# Name the changed registers at their middle
set registers {}
foreach row $rows {
    lappend registers [lindex [split $row "\t"] 0]
}
set sum_x 0.0
set sum_y 0.0
foreach name [lsort -unique $registers] {
    lassign [centre [$block findInst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength [lsort -unique $registers]]
gui::add_label [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu - 25}] "$count changed register bits"

# Whole die, then the area of the spares and registers with a margin
set die [$block getDieArea]
set whole [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
save_image -area $whole -width 900 $::env(TPCC_IMAGE)
set margin [expr {40.0 * $dbu}]
lassign $area x1 y1 x2 y2
set zoom [list [expr {($x1 - $margin) / $dbu}] [expr {($y1 - $margin) / $dbu}] \
    [expr {($x2 + $margin) / $dbu}] [expr {($y2 + $margin) / $dbu}]]
save_image -area $zoom -width 900 $::env(TPCC_ZOOM_IMAGE)
puts "a1_picture: $::env(TPCC_IMAGE), $::env(TPCC_ZOOM_IMAGE)"
exit
