# SCAN FLOP SWAP
# Every flop becomes its muxed scan twin with the same name, size and
# connections. The scan enable goes to the port, and the scan input stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable is the one port named *scan_en at either level.
set scan_enable_ports {}
foreach bterm [$block getBTerms] {
    if {[string match *scan_en [$bterm getName]]} {
        lappend scan_enable_ports $bterm
    }
}
if {[llength $scan_enable_ports] != 1} {
    error "scan swap: expected one scan enable port, found [llength $scan_enable_ports]"
}
set scan_enable_port [[lindex $scan_enable_ports 0] getName]
set scan_enable_net [[lindex $scan_enable_ports 0] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan swap: port $scan_enable_port drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $master_name -> flop]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        error "scan swap: $master_name has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    incr swapped
}

# A flop left unswapped would silently drop out of the chains.
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] is still a plain flop"
    }
}
puts "scan swap: $swapped flops replaced by scan flops"
