# ECO sizing round on extracted wires
#
# Sourced by flow/eco.tcl after its route. The routed wires are extracted by
# the extractor that sign-off runs, with the same rules (the slowest for the
# slow corner, the fastest for the fast one) and cut resistances, from a DEF
# of the stage's own database, and each driver of a pin over its slew limit,
# or of a net over its load limit, is swapped for a stronger cell of the same
# function. No net is added, so nothing is left to an estimate; the swapped
# cells are legalized with every other cell held, and their nets are routed
# again.

# The router's own extraction of the same layout gave 4% more capacitance and
# 3% less resistance than sign-off's, and slews up to 13% under sign-off's on
# long wires (runs/037, runs/042), so the stage reads sign-off's extraction.
proc eco_extract {tag} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set def $::env(RESULTS_DIR)/5_4_eco_${tag}.def
    write_def $def
    set jobs {}
    foreach {corner rules} {slow max fast min} {
        set spef $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.spef
        lappend jobs "TPCC_RCX_RULES=$rules_dir/rules.openrcx.sky130A.$rules.calibre TPCC_SPEF_OUT=$spef\
            $::env(TPCC_EXTRACTOR) $::env(TPCC_ROOT)/flow/handoff_spef.tcl > $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.log 2>&1 &"
    }
    set ::env(TPCC_DEF) $def
    set ::env(TPCC_LEFS) "$::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)"
    set ::env(TPCC_CUT_LEF) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    exec sh -c "[join $jobs "\n"]\nwait"
    foreach corner {slow fast} {
        set log $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.log
        set stream [open $log]
        set text [read $stream]
        close $stream
        if {![regexp {handoff_spef: wrote} $text]} {
            error "eco: extraction at corner $corner failed, see $log"
        }
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.spef
    }
    file delete $def
}

# Drivers of the pins and nets over their limits, by instance name
proc eco_weak_drivers {} {
    set drivers [dict create]
    foreach kind {max_slew max_capacitance} {
        with_output_to_variable text { report_check_types -$kind -violators -digits 3 }
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} continue
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    return [dict keys $drivers]
}

# The strongest cell of the same function and footprint family, up to drive 12
proc eco_stronger {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master_name -> family size]} {
        return ""
    }
    set best ""
    set best_size $size
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}_(\\d+)\$" $name -> other]} continue
        if {[get_property $lib_cell dont_use]} continue
        if {$other > $best_size && $other <= 12} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

# The sizing aims 5% under the SDC's slew limit of 1.5 ns. The extraction is
# sign-off's, and the router's timer read within 9 ps of sign-off's on the
# same parasitics (runs/037); the 5% covers the legalization of the new cells
# and the rerouting of their nets after the reading.
set eco_slew_target 1.425

proc eco_sizing_round {} {
    global block eco_slew_target
    eco_extract sizing
    timing_line "extracted"
    set_max_transition $eco_slew_target [current_design]
    timing_line "extracted, slew aimed at $eco_slew_target ns"
    set swapped {}
    foreach name [eco_weak_drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set stronger [eco_stronger [[$inst getMaster] getName]]
        if {$stronger eq ""} continue
        note "sizing: $name [[$inst getMaster] getName] -> $stronger"
        replace_cell [get_cells $name] $stronger
        lappend swapped $name
    }
    note "sizing: [llength $swapped] drivers swapped"
    return $swapped
}

# Pins and nets still over the sign-off limits after the sizing
# Sizing cannot mend a long resistive wire behind a driver that is already at
# its strongest, such as a detour the router took through a crowded channel.
# Each such net gets a buffer halfway between its driver and the loads over
# the limit, which the buffer then drives; both halves are routed again.
# The split aims 5% under the limit of 1.5 ns, for the same reason.
set eco_split_slew 1.425
set eco_split_buffer sky130_fd_sc_hd__buf_8

proc eco_pin_location {pin} {
    global block
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc eco_split_round {} {
    global block eco_split_slew eco_split_buffer
    set_max_transition $eco_split_slew [current_design]
    set far [eco_far_loads]
    set count 0
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach net_name [dict keys $far] {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set loads [lsort -unique [dict get $far $net_name]]
        lassign [eco_pin_location $driver] dx dy
        set sx 0
        set sy 0
        foreach load $loads {
            lassign [eco_pin_location $load] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
        # Take the point halfway, or the nearest point to it on the way that
        # lies off every macro: legalized off a macro, a split buffer of B0's
        # trial landed far from both ends and drove a 5.2 ns slew (runs/044).
        set lx [expr {$sx / double([llength $loads])}]
        set ly [expr {$sy / double([llength $loads])}]
        foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9 0.05 0.95 0.0} {
            set px [expr {$dx + $share * ($lx - $dx)}]
            set py [expr {$dy + $share * ($ly - $dy)}]
            set clear 1
            foreach box $macro_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$px > $bx0 - 5 * $dbu && $px < $bx1 + 5 * $dbu && $py > $by0 - 5 * $dbu && $py < $by1 + 5 * $dbu} {
                    set clear 0
                    break
                }
            }
            if {$clear} break
        }
        set mx [expr {$px / $dbu}]
        set my [expr {$py / $dbu}]
        insert_buffer -net $net -load_pins $loads -buffer_cell $eco_split_buffer -location [list $mx $my] \
            -buffer_name eco_split_buf_$count -net_name eco_split_net_$count
        note [format "split: %s, %d loads over the limit, buffer eco_split_buf_%d at (%.1f, %.1f)" \
            $net_name [llength $loads] $count $mx $my]
        incr count
    }
    note "split: $count nets split"
    return $count
}

# Nets still over the limits after the split, mended along their routed wires
# The split's buffer stands halfway on the straight line from the driver to
# the loads. Where the router had taken a net round a full channel, the new
# nets went round the same way, and the far one stayed about as long as the
# whole (runs/057). Here each such net's routed wire is followed from its
# driver to the farthest pin over the limit, and buffers go on that way at
# equal shares of its length, one for every eco_path_reach of wire, each
# driving the next: every new net then has a piece of the router's way, not
# the whole.
set eco_path_reach 1000.0

# Loads over the limits, by net: each input pin over its slew limit, and
# every load of a net whose driver is over its load limit
proc eco_far_loads {} {
    set far [dict create]
    foreach kind {max_slew max_capacitance} {
        with_output_to_variable text { report_check_types -$kind -violators -digits 3 }
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} continue
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set net_name [get_full_name $net]
            if {[get_property $pin direction] eq "input"} {
                dict lappend far $net_name $pin
            } else {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    dict lappend far $net_name $load
                }
            }
        }
    }
    return $far
}

# The routed wire of a net as pieces: wires by layer, vias by their two layers
proc eco_wire_pieces {dbnet} {
    set wire [$dbnet getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set pieces {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        lappend pieces [list $layers $box]
    }
    return $pieces
}

proc eco_touching {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# The nearest point of a box to a point
proc eco_clamp {box x y} {
    lassign $box x0 y0 x1 y1
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# The way along the pieces from the one nearest to one point to the one
# nearest to another, as points in order (shortest by wire length)
proc eco_wire_way {pieces from to} {
    set count [llength $pieces]
    if {$count == 0} {
        return {}
    }
    for {set i 0} {$i < $count} {incr i} {
        set links($i) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pieces $i] layers_i box_i
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $pieces $j] layers_j box_j
            set shared 0
            foreach layer $layers_i {
                if {$layer in $layers_j} { set shared 1 }
            }
            if {$shared && [eco_touching $box_i $box_j]} {
                lappend links($i) $j
                lappend links($j) $i
            }
        }
    }
    set ends {}
    foreach end [list $from $to] {
        lassign $end px py
        set best -1
        set best_gap 0
        for {set i 0} {$i < $count} {incr i} {
            lassign [eco_clamp [lindex [lindex $pieces $i] 1] $px $py] cx cy
            set gap [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$best < 0 || $gap < $best_gap} {
                set best $i
                set best_gap $gap
            }
        }
        lappend ends $best
    }
    lassign $ends start goal
    # Dijkstra over the pieces, each entered at the point nearest to the
    # point where the way left the one before
    for {set i 0} {$i < $count} {incr i} {
        set cost($i) Inf
        set done($i) 0
    }
    lassign $from fx fy
    set cost($start) 0.0
    set point($start) [eco_clamp [lindex [lindex $pieces $start] 1] $fx $fy]
    set back($start) -1
    while 1 {
        set here -1
        for {set i 0} {$i < $count} {incr i} {
            if {!$done($i) && $cost($i) ne "Inf" && ($here < 0 || $cost($i) < $cost($here))} {
                set here $i
            }
        }
        if {$here < 0 || $here == $goal} break
        set done($here) 1
        lassign $point($here) hx hy
        foreach next $links($here) {
            if {$done($next)} continue
            lassign [eco_clamp [lindex [lindex $pieces $next] 1] $hx $hy] nx ny
            set step [expr {$cost($here) + abs($nx - $hx) + abs($ny - $hy)}]
            if {$cost($next) eq "Inf" || $step < $cost($next)} {
                set cost($next) $step
                set point($next) [list $nx $ny]
                set back($next) $here
            }
        }
    }
    if {$cost($goal) eq "Inf"} {
        return {}
    }
    lassign $to tx ty
    set way [list [eco_clamp [lindex [lindex $pieces $goal] 1] $tx $ty]]
    for {set i $goal} {$i >= 0} {set i $back($i)} {
        set way [linsert $way 0 $point($i)]
    }
    return $way
}

# The point at a share of a way's length
proc eco_way_point {way share} {
    set total 0.0
    for {set i 1} {$i < [llength $way]} {incr i} {
        lassign [lindex $way [expr {$i - 1}]] x0 y0
        lassign [lindex $way $i] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set goal [expr {$share * $total}]
    set walked 0.0
    for {set i 1} {$i < [llength $way]} {incr i} {
        lassign [lindex $way [expr {$i - 1}]] x0 y0
        lassign [lindex $way $i] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$step > 0 && $walked + $step >= $goal} {
            set f [expr {($goal - $walked) / $step}]
            # Manhattan steps: along x first, then y
            set along [expr {$f * $step}]
            set dx [expr {abs($x1 - $x0)}]
            if {$along <= $dx} {
                set sx [expr {$x1 >= $x0 ? 1 : -1}]
                return [list [expr {$x0 + $sx * $along}] $y0]
            }
            set sy [expr {$y1 >= $y0 ? 1 : -1}]
            return [list $x1 [expr {$y0 + $sy * ($along - $dx)}]]
        }
        set walked [expr {$walked + $step}]
    }
    return [lindex $way end]
}

proc eco_way_length {way} {
    set total 0.0
    for {set i 1} {$i < [llength $way]} {incr i} {
        lassign [lindex $way [expr {$i - 1}]] x0 y0
        lassign [lindex $way $i] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $total
}

proc eco_path_split_round {round} {
    global block eco_split_slew eco_split_buffer eco_path_reach
    set_max_transition $eco_split_slew [current_design]
    set far [eco_far_loads]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - 5 * $dbu}] [expr {[$box yMin] - 5 * $dbu}] \
                [expr {[$box xMax] + 5 * $dbu}] [expr {[$box yMax] + 5 * $dbu}]]
        }
    }
    # Work out every way before the first buffer goes in: a net that gets a
    # buffer loses its wire
    set plans {}
    foreach net_name [dict keys $far] {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set loads [lsort -unique [dict get $far $net_name]]
        set dbnet [$block findNet $net_name]
        set pieces [eco_wire_pieces $dbnet]
        set from [eco_pin_location $driver]
        set longest {}
        foreach load $loads {
            set way [eco_wire_way $pieces $from [eco_pin_location $load]]
            if {[eco_way_length $way] > [eco_way_length $longest]} {
                set longest $way
            }
        }
        set length [expr {[eco_way_length $longest] / $dbu}]
        if {$length <= 0} {
            note "path split $round: $net_name has no routed way to its loads over the limit, left"
            continue
        }
        set pieces_count [expr {max(2, int(ceil($length / $eco_path_reach)))}]
        set points {}
        for {set i [expr {$pieces_count - 1}]} {$i >= 1} {incr i -1} {
            # The point at i/n of the way, or the nearest share to it whose
            # point lies off every macro
            set chosen ""
            foreach offset {0 0.02 -0.02 0.04 -0.04 0.06 -0.06 0.08 -0.08 0.1 -0.1} {
                set share [expr {double($i) / $pieces_count + $offset}]
                if {$share <= 0 || $share >= 1} continue
                lassign [eco_way_point $longest $share] px py
                set clear 1
                foreach box $macro_boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set chosen [list $px $py]
                    break
                }
            }
            if {$chosen ne ""} {
                lappend points $chosen
            }
        }
        dict set plans $net_name [list $loads $points $length]
    }
    set count 0
    dict for {net_name plan} $plans {
        lassign $plan loads points length
        set net [get_nets $net_name]
        set driven $loads
        set names {}
        foreach point $points {
            lassign $point px py
            set name eco_path_buf_${round}_$count
            insert_buffer -net $net -load_pins $driven -buffer_cell $eco_split_buffer \
                -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
                -buffer_name $name -net_name eco_path_net_${round}_$count
            # The router appends a number to the name: take the new buffer
            # as the driver of the loads' new net
            set made [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $driven 0]] \
                -filter "direction == output"]]
            if {[llength $made] != 1 || ![string match "${name}*" [get_full_name $made]]} {
                error "eco: path split $round: no buffer $name on $net_name's loads"
            }
            set driven [get_pins [get_full_name $made]/A]
            lappend names [format "%s at (%.1f, %.1f)" [get_full_name $made] [expr {$px / double($dbu)}] \
                [expr {$py / double($dbu)}]]
            incr count
        }
        note [format "path split %d: %s, routed %.1f um to the farthest of %d loads over the limit, %s" \
            $round $net_name $length [llength $loads] [join $names ", "]]
    }
    note "path split $round: [dict size $plans] nets, $count buffers"
    return $count
}
