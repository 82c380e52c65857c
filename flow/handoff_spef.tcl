# Hand-off parasitics of the final layout at one corner

# Read the final layout from its DEF, as sign-off reads it
foreach lef $::env(TPCC_LEFS) {
    read_lef $lef
}
read_def $::env(TPCC_DEF)

# Give each cut layer the resistance of the kit's nominal technology LEF. The
# extraction rules hold none for vias, and the flow's database keeps other values.
set lef [open $::env(TPCC_CUT_LEF)]
set layer ""
set stated {}
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set stated $layer $ohms
    }
}
close $lef
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![dict exists $stated $name]} { error "handoff_spef: no resistance for cut layer $name in $::env(TPCC_CUT_LEF)" }
    $layer setResistance [dict get $stated $name]
    puts "handoff_spef: $name [dict get $stated $name] ohm"
}

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TPCC_RCX_RULES)
write_spef $::env(TPCC_SPEF_OUT)
puts "handoff_spef: wrote $::env(TPCC_SPEF_OUT) with $::env(TPCC_RCX_RULES)"
