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

proc boxes_meet {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
            return 1
        }
    }
    return 0
}
proc wire_boxes {wire} {
    set boxes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}

# The pins that the change connects anew: those of the changed nets that the
# net's old wire does not reach
set reach [expr {round(1.0 * $dbu)}]
set new_pins {}
dict for {name net} $changed {
    set wire [$net getWire]
    set old [expr {$wire eq "NULL" ? {} : [wire_boxes $wire]}]
    foreach term [$net getITerms] {
        set box [$term getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[boxes_meet $box $old]} continue
        lassign $box x0 y0 x1 y1
        lappend new_pins [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
}
puts "a1_route: [llength $new_pins] pins connected anew"

# Take out the changed nets' old wires: a piece left on a pin that moved to
# another net (a tie net's via on a spare's input) shuts that pin in for the
# router's pin access (DRT-0073)
set cleared 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "a1_route: old wires of $cleared changed nets taken out"

# Release the wiring around the pins connected anew
# Held as special wiring, the met1 wires and the vias down to met1 of the
# nets that pass within 1 um of such a pin can shut it in for the router's
# pin access (DRT-0073), or leave it in shorts with a neighbour's pin
# (runs/057). Such a net, if it is no clock net and keeps below met4, keeps
# its wires but is not held, so that the router may move them; those that it
# moves are taken into the layout with the changed nets (flow/a1_splice.py).
# Every released net is listed in TPCC_RELEASED.
set released {}
set free [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {$box eq "NULL" || ![boxes_meet [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $new_pins]} continue
    set over 0
    set high 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {"met4" in $layers || "met5" in $layers} {
            set high 1
        }
        if {("met1" in $layers || "li1" in $layers) &&
            [boxes_meet [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $new_pins]} {
            set over 1
        }
    }
    if {!$over || $high} continue
    dict set free [$net getName] $net
    lappend released [$net getName]
}
puts "a1_route: [llength $released] nets around those pins released: [join $released { }]"
if {[info exists ::env(TPCC_RELEASED)]} {
    set stream [open $::env(TPCC_RELEASED) w]
    puts -nonewline $stream [join $released "\n"]
    close $stream
}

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
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $free [$net getName]]} continue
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
# Antenna violations are cured without new cells, by the router's settings
# in TPCC_A1_ROUTE_ARGS (tools/). A call that ends with violations leaves its
# wires, and a further call goes on from them.
proc route_violations {} {
    set stream [open $::env(TPCC_ROUTE_DRC)]
    set left [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $left
}
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer [lindex [split $::env(TPCC_ECO_LAYERS) -] 0] \
        -top_routing_layer $::env(TPCC_TOP_LAYER) -first_nets [dict keys $changed] -no_timing \
        -verbose 1 -output_drc $::env(TPCC_ROUTE_DRC) {*}$::env(TPCC_A1_ROUTE_ARGS)
    set left [route_violations]
    puts "a1_route: $left router violations after call $call"
    if {$left == 0} break
}

# Drop the held copies again: only the changed nets' wiring is taken from here
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $::env(TPCC_ROUTED_DEF)
