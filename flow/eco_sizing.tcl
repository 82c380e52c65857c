# ECO sizing round on extracted wires
#
# Sourced by flow/eco.tcl after its route. The routed wires are extracted with
# the kit's OpenRCX rules (the slowest for the slow corner, the fastest for the
# fast one), and each driver of a pin over its slew limit, or of a net over
# its load limit, is swapped for a stronger cell of the same function. No net
# is added, so nothing is left to an estimate; the swapped cells are legalized
# with every other cell held, and their nets are routed again.

proc eco_extract {tag} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach {corner rules} {slow max fast min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.spef
    }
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

# The sizing aims 10% under the SDC's slew limit of 1.5 ns, because this
# extraction and sign-off's differ by a few percent (a pin at 1.513 ns was
# missed at 1.5).
set eco_slew_target 1.35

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
