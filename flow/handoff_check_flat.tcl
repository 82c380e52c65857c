# Port timing of the final netlist, for the hand-off view check

set corners $::env(TPCC_CHECK_CORNERS)
define_corners {*}$corners
foreach lef $::env(TPCC_LEFS) {
    read_lef $lef
}
foreach corner $corners {
    foreach lib $::env(TPCC_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(TPCC_NETLIST)
link_design tpcc
foreach corner $corners {
    read_spef -corner $corner $::env(TPCC_SPEF_$corner)
}

# Read the constraints. The project's SDC is read as sign-off reads it, behind
# the clock trees in the named mode; a hand-off SDC is read alone.
if {$::env(TPCC_CHECK_SDC_KIND) eq "project"} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $::env(TPCC_CHECK_MODE)
}
if {$::env(TPCC_CHECK_DRIVERS) eq "none"} {
    # Leave the driving cells out, as the timing models were written
    rename set_driving_cell project_set_driving_cell
    proc set_driving_cell {args} {}
}
puts "handoff_check_flat: reading $::env(TPCC_CHECK_SDC)"
source $::env(TPCC_CHECK_SDC)
set_propagated_clock [all_clocks]
puts "handoff_check_flat: constraints read"

# Count the drivers without wires whose net has a load
set loaded 0
# Read each report back from a file, because the open timer prints reports
# through its own log, which no Tcl channel captures
set scratch [file join $::env(TPCC_CHECK_SCRATCH) report.txt]
proc read_scratch {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}
report_parasitic_annotation -report_unannotated > $scratch
set text [read_scratch $scratch]
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} { incr loaded }
}

# Find the ports that are not clock sources
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports {}
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
    set direction [get_property [get_ports $port] direction]
    if {$direction in {input output} && $port ni $clock_ports} { lappend ports $port $direction }
}

# Report the worst path through each port against each clock, by corner,
# edge and side, with the clock paths written out and the slews where asked
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {[info exists ::env(TPCC_CHECK_FORMAT)] && $::env(TPCC_CHECK_FORMAT) eq "expanded"} {
    set format [list -format full_clock_expanded -fields {slew}]
} else {
    set format [list -format full]
}
foreach corner $corners {
    set file [string map [list %CORNER% $corner] $::env(TPCC_CHECK_OUT)]
    set out [open $file w]
    puts $out "@@ unannotated $loaded"
    foreach {port direction} $ports {
        # An input's path may also end on a pin that no clock checks, such as
        # a reset assertion under a path delay bound, so the worst path from
        # it over every endpoint is reported too, as clock *
        set against $clocks
        if {$direction eq "input"} { lappend against * }
        foreach clock $against {
            foreach edge {rise fall} {
                foreach side {max min} {
                    if {$clock eq "*"} {
                        set through [list -${edge}_from [get_ports $port]]
                    } elseif {$direction eq "input"} {
                        set through [list -${edge}_from [get_ports $port] -to [get_clocks $clock]]
                    } else {
                        set through [list -from [get_clocks $clock] -${edge}_to [get_ports $port]]
                    }
                    report_checks {*}$through -path_delay $side -corner $corner {*}$format -digits 6 > $scratch
                    set path [read_scratch $scratch]
                    puts $out "@@ port $port $direction $edge $side $clock"
                    puts $out $path
                }
            }
        }
    }
    close $out
    puts "handoff_check_flat: wrote $file"
}
