# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# Collect the flops
# Every flop of the kit has a scan twin named with an s before its df (dfrtp
# and sdfrtp, edfxtp and sedfxtp). Clock gates are latches and stay as they are.
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(e?)df[a-z]+_[0-9]+$} $master]} {
        lappend flops $inst
    }
}

# Swap each flop
set swapped [dict create]
foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    regsub {__(e?)df} $master {__s\1df} scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin $scan_name for $name"
    }

    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }

    # Hold the scan data on the flop's own output until the chains are stitched.
    set q_term [$scan_inst findITerm Q]
    if {$q_term eq "NULL"} {
        set q_term [$scan_inst findITerm Q_N]
    }
    set q_net [$q_term getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}__q"]
        $q_term connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    [$scan_inst findITerm SCE] connect $scan_en_net

    odb::dbInst_destroy $inst
    dict incr swapped $scan_name
}

# Report
puts "scan_swap: [llength $flops] flops swapped"
dict for {master count} $swapped {
    puts [format "scan_swap: %6d %s" $count $master]
}
