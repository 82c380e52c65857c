# Stepping A1: route the changed nets around held wiring
#
# The router may move wires that are in its way, so every net near the
# change is made special here, with its shapes as special wires, and only
# the changed nets are left to it. This session starts from DEF, since the
# router's own database of the whole layout does not take the conversion,
# and its result is spliced back into the layout by flow/a1_splice.py.

foreach lef $::env(TPCC_LEFS) {
    read_lef $lef
}
read_def $::env(TPCC_PATCHED_DEF)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Read the changed nets
set stream [open $::env(TPCC_NETS)]
set changed {}
foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "a1_route: no net $name"
    }
    dict set changed $name $net
}
close $stream
puts "a1_route: [dict size $changed] nets to route"

# Take the area of their pins, with a margin for detours
set margin [expr {round($::env(TPCC_HOLD_MARGIN) * $dbu)}]
set area {}
dict for {name net} $changed {
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        if {$area eq ""} {
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
lassign $area x1 y1 x2 y2
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts [format "a1_route: held area %.1f %.1f %.1f %.1f um" {*}[lmap value $area {expr {$value / double($dbu)}}]]

# Hold every other routed net that reaches into the area as special wiring
set held 0
set held_nets {}
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        # Nets without wires (open outputs, single pins) are left out too
        $net setSpecial
        continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL"} continue
    lassign $area ax1 ay1 ax2 ay2
    if {[$box xMax] < $ax1 || [$box xMin] > $ax2 || [$box yMax] < $ay1 || [$box yMin] > $ay2} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [odb::dbShape_getViaXY $shape] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "a1_route: $held nets held as special wiring, $shapes shapes"

# Route the changed nets' new connections below met4
# The detailed router keeps the layout's own top layer: below it, every net
# with wire above would be routed anew and lose its met4 pieces.
set_routing_layers -signal $::env(TPCC_ECO_LAYERS)
global_route -allow_congestion -verbose
# As first nets without timing, the changed nets keep to their guides' layers.
detailed_route -bottom_routing_layer [lindex [split $::env(TPCC_ECO_LAYERS) -] 0] \
    -top_routing_layer $::env(TPCC_TOP_LAYER) -first_nets [dict keys $changed] -no_timing \
    -verbose 1 -output_drc $::env(TPCC_ROUTE_DRC)

# Drop the held copies again: only the changed nets' wiring is taken from here
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $::env(TPCC_ROUTED_DEF)
