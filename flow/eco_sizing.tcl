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
