# Clock tree report

# The mode and corner come from the caller, so that each corner is timed in a
# session of its own, as sign-off does.
set mode $::env(TPCC_CHECK_MODE)
set corner $::env(TPCC_CLOCK_CORNER)
set ::env(SIGNOFF_MODE) $mode
set out $::env(TPCC_CHECKS)/clocks_${corner}.txt

define_corners $corner
if {$corner eq "slow"} {
    set libs $::env(TPCC_SLOW_LIBS)
} elseif {$corner eq "typical"} {
    set libs $::env(TPCC_TYPICAL_LIBS)
} else {
    set libs $::env(TPCC_FAST_LIBS)
}
foreach lib $libs {
    read_liberty -corner $corner $lib
}
read_db $::env(TPCC_ODB)
set ::clock_tree_built 1
read_sdc $::env(TPCC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# Wires from placement, or from the extracted SPEF of a routed design
set spef [expr {[info exists ::env(TPCC_SPEF)] ? $::env(TPCC_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted $spef"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}

# Group a sink by its unit, and by the clock gate ahead of it
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Collect the sinks of each clock: register clock pins and SRAM clock pins
set macro_pins [get_pins -quiet u_win.g_bank*.u_sram.u_macro/clk*]
set report [open $out w]
puts $report "clock tree of [file tail $::env(TPCC_ODB)], mode $mode, corner $corner, $wires"
puts $report "arrivals of rising edges at sink clock pins (ns)"
set failed 0
foreach clock {clk ring_clk} {
    set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
    if {$clock eq "clk"} {
        set sinks [concat $sinks $macro_pins]
    }
    set arrivals {}
    set by_unit [dict create]
    set seen [dict create]
    foreach pin $sinks {
        # SRAM clock pins may come back from both queries
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts $report "unreached $name"
            incr failed
            continue
        }
        lappend arrivals [list $arrival $name]
        dict lappend by_unit [unit_of $pin] $arrival
    }
    if {[llength $arrivals] == 0} {
        puts $report "$clock: no sinks found"
        incr failed
        continue
    }
    set sorted [lsort -real -index 0 $arrivals]
    set low [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set sum 0.0
    foreach item $arrivals {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    set count [llength $arrivals]
    puts $report ""
    puts $report [format "%s: %d sinks, insertion delay min %.3f mean %.3f max %.3f, skew %.3f" \
        $clock $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
    puts $report [format "  %-8s %6s %8s %8s %8s" unit sinks min mean max]
    foreach unit [lsort [dict keys $by_unit]] {
        set values [lsort -real [dict get $by_unit $unit]]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts $report [format "  %-8s %6d %8.3f %8.3f %8.3f" $unit [llength $values] \
            [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
    }
    puts $report "  earliest:"
    foreach item [lrange $sorted 0 4] {
        puts $report [format "    %8.3f %s" {*}$item]
    }
    puts $report "  latest:"
    foreach item [lrange $sorted end-9 end] {
        puts $report [format "    %8.3f %s" {*}$item]
    }
    foreach pin $macro_pins {
        if {$clock eq "clk"} {
            puts $report [format "  macro %8.3f %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
}
# Read registers of each bank against its read port clock
# A read register clocked ahead of its bank's clk1 loses that much of its
# read path, since the read data settle after clk1.
puts $report ""
puts $report "read registers (loads of dout1) against the bank's clk1 (ns)"
puts $report [format "  %-4s %8s %6s %8s %8s %8s" bank clk1 regs min max ahead]
foreach macro [get_cells -quiet u_win.g_bank*.u_sram.u_macro] {
    set name [get_full_name $macro]
    regexp {g_bank\[(\d+)\]} $name -> bank
    set clk1 [get_property [get_pins $name/clk1] arrival_max_rise]
    set times {}
    foreach pin [get_pins -quiet $name/dout1*] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin eq ""} continue
            lappend times [get_property $clock_pin arrival_max_rise]
        }
    }
    if {[llength $times] == 0} {
        puts $report "  $bank: no read register found"
        incr failed
        continue
    }
    set times [lsort -real $times]
    puts $report [format "  %-4s %8.3f %6d %8.3f %8.3f %8.3f" $bank $clk1 [llength $times] \
        [lindex $times 0] [lindex $times end] [expr {$clk1 - [lindex $times 0]}]]
}

close $report
puts "clock_report: wrote $out"
if {$failed} {
    error "clock_report: $failed sinks without a clock arrival"
}
