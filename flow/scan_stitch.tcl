# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_width 200.0

# Walk back through buffers, inverters and clock gates to the driving port or cell.
proc source_of {net} {
    set seen 0
    while {$net ne "NULL" && $seen < 64} {
        incr seen
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return [list none ""]
}

# Return the net that an input port reaches after its input buffer.
proc port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__buf} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Collect scan flops with their clock and location
set ring_flops {}
set core_flops {}
set domain [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL"} {
        set clock_term [$inst findITerm CLK_N]
    }
    lassign [source_of [$clock_term getNet]] kind clock
    if {$kind ne "port" || $clock ni {clk ring_clk}} {
        error "scan_stitch: cannot trace the clock of [$inst getName]"
    }
    dict set domain $inst $clock
    lappend scan_flops $inst
}

# Mark flops that must not end a chain
# These are first stages of synchronizers: data from the other clock domain, or
# an asynchronous control straight from a reset port.
set no_end [dict create]
foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm D] getNet]] kind driver
    if {$kind eq "cell" && [dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} {
        dict set no_end $inst 1
    }
    foreach pin {RESET_B SET_B} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} continue
        lassign [source_of [$term getNet]] kind driver
        if {$kind eq "port"} {
            dict set no_end $inst 1
        }
    }
}

# Order by location
# Vertical bands, up one band and down the next, keep each link short.
proc serpentine {flops band_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($x / 1000.0 / $band_width)}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

foreach inst $scan_flops {
    if {[dict get $domain $inst] eq "ring_clk"} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set chains [list [serpentine $ring_flops $band_width]]
set ordered [serpentine $core_flops $band_width]
set total [llength $ordered]
set start 0
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set length [expr {($total - $start) / ($chain_count - $chain)}]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
}

# Move a synchronizer off the end of a chain
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap > 0 && [dict exists $no_end [lindex $chain $swap]]} {
        incr swap -1
    }
    if {$swap != $last} {
        set tail [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap]
        lappend chain $tail
    }
    set chain
}]

# Stitch
set test_mode_net [port_net $block test_mode]
set and_master [$db findMaster sky130_fd_sc_hd__and2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net $block "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        puts $report "$chain [$inst getName]"
        set q_term [$inst findITerm Q]
        if {$q_term eq "NULL" || [$q_term getNet] eq "NULL"} {
            set q_term [$inst findITerm Q_N]
        }
        set previous [$q_term getNet]
    }

    # Gate the chain output with test_mode, in place of the tie that drove it.
    # An output buffer, if the port has one, stays between the gate and the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {__buf} [[[$iterm getInst] getMaster] getName]]} {
            set out_net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm disconnect
        set tie [$iterm getInst]
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                set used 1
            }
        }
        if {!$used && [regexp {__conb} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net
    # Keep the gate as built, so that timing repair cannot fold it into other logic.
    $gate setDoNotTouch 1
    lassign [$port getFirstPinLocation] found x y
    $gate setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
    $gate setPlacementStatus PLACED
    puts "scan_stitch: chain $chain holds [llength $flops] flops"
}
close $report

# Join the new gates to the supplies
global_connect
