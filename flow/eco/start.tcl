# START LAYOUT
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# SPARE MARKS
# DEF carries no dont-touch. The spares' marks are set again by the rule that
# placed them: every logic spare and tie, and every tie net, but no spare flop.
# The flow's other marks only steer repair, which a metal-only change never
# runs.
set marked_cells 0
set marked_nets 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z0-9]+_[0-9]+_([a-z0-9]+_[0-9]+)$} [$inst getName] - cell]} {
        continue
    }
    if {[string match sdf* $cell]} {
        continue
    }
    $inst setDoNotTouch 1
    incr marked_cells
    if {$cell eq "conb_1"} {
        foreach level {HI LO} {
            set net [[$inst findITerm $level] getNet]
            if {$net eq "NULL"} {
                fail "[$inst getName]/$level drives no net"
            }
            $net setDoNotTouch 1
            incr marked_nets
        }
    }
}
if {!$marked_cells || !$marked_nets} {
    fail "no spare cell or tie net in $::env(ECO_START_DEF)"
}
puts "ECO: start $::env(ECO_START_DEF): [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
puts "ECO: dont-touch set on $marked_cells spare cells and $marked_nets tie nets"

# NETLIST
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $::env(ECO_START_NETLIST)

# PARASITICS
# Extracted as the top's final views are, for the clock loads of the start.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner variant} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$variant.calibre
    write_spef $::env(ECO_START_SPEF).$corner.spef
}

write_db $::env(ECO_START_DB)
puts "ECO: start database $::env(ECO_START_DB) written"
