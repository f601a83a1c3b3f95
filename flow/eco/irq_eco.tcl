# LIBRARIES AND RELEASE 1.0 DATABASE
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set eco_cells {}
set touched_nets {}
set anchors [dict create]
set anchor NULL

proc master {name} {
    set cell [$::db findMaster $name]
    if {$cell eq "NULL"} {
        error "ECO: no cell $name in the library"
    }
    return $cell
}

proc inst {pattern} {
    set found {}
    foreach candidate [$::block getInsts] {
        if {[string match $pattern [$candidate getName]]} {
            lappend found $candidate
        }
    }
    if {[llength $found] != 1} {
        error "ECO: $pattern matches [llength $found] cells"
    }
    return [lindex $found 0]
}

# The flop of a register bit, by its signal name; the database escapes the
# brackets of flattened names.
proc escaped {signal} {
    return [string map {[ \\[ ] \\]} $signal]
}

proc flop {signal} {
    set prefix "[escaped $signal]\$"
    set found {}
    foreach candidate [$::block getInsts] {
        if {[string first $prefix [$candidate getName]] == 0} {
            lappend found $candidate
        }
    }
    if {[llength $found] != 1} {
        error "ECO: $signal has [llength $found] flops"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin has no net"
    }
    return $net
}

proc touch {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return
    }
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

proc out_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "ECO: [$inst getName] has no output net"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: [$net getName] has no driving cell"
}

# A gate whose output drives a new net named after it.
proc gate {name cell inputs} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set net [odb::dbNet_create $::block ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    touch $net
    lappend ::eco_cells $inst
    dict set ::anchors $inst $::anchor
    return $net
}

# A scan flop named like synthesis names the register, with clock, reset and
# scan enable taken from a flop of the same register or block.
proc register {name signal neighbour} {
    set inst [odb::dbInst_create $::block [master sky130_fd_sc_hd__sdfrtp_1] [escaped $name]]
    foreach pin {CLK RESET_B SCE} {
        set net [pin_net $neighbour $pin]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set net [odb::dbNet_create $::block [escaped $signal]]
    [$inst findITerm Q] connect $net
    touch $net
    lappend ::eco_cells $inst
    dict set ::anchors $inst $::anchor
    return $inst
}

proc drive {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

# Moves a pin of a released cell to another net.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# The net behind a port's input buffer. A port that release 1.0 left unread
# gets a buffer like its neighbours.
proc port_net {port} {
    set port_net [[$::block findBTerm $port] getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] == 0} {
        set name "eco_irq_input_[string map {[ _ ] {}} $port]"
        set ::anchor [$::block findBTerm $port]
        return [gate $name sky130_fd_sc_hd__buf_2 [list A $port_net]]
    }
    if {[llength $iterms] != 1} {
        error "ECO: $port drives [llength $iterms] pins, expected its input buffer"
    }
    return [out_net [[lindex $iterms 0] getInst]]
}

# REGISTERS THAT THE CHANGE JOINS
set status_block U_cpu_apb_module.U_figure_apb_status_block
set slave_block U_cpu_apb_module.U_bus_apb_slave_block

# The frame-done register sits at the east edge, and repair gave its output
# an inverter chain to FRAMES beside the status block. The event is taken
# from the copy of its polarity that ends nearest the status block, so the
# register keeps its load and no new wire crosses the die.
proc centre_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_copy {net target} {
    set best $net
    set best_distance [distance [centre_of [driver_of $net]] $target]
    set inverted 0
    while {1} {
        set stages {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(inv|clkinv|buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend stages [$iterm getInst]
            }
        }
        if {[llength $stages] != 1} {
            break
        }
        set stage [lindex $stages 0]
        if {[regexp {__(inv|clkinv)_} [[$stage getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [out_net $stage]
        if {!$inverted} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set here [distance [centre_of [$iterm getInst]] $target]
                    if {$here < $best_distance} {
                        set best $net
                        set best_distance $here
                    }
                }
            }
        }
    }
    return $best
}

set frame_done [nearest_copy [pin_net [flop U_out_depth_module.U_out_depth_beat_fifo.O_frame_done] Q] \
    [centre_of [flop "$status_block.S_event_pending\[4\]"]]]
puts "ECO: frame event taken from [$frame_done getName], driven by [[driver_of $frame_done] getName]"
set figure_req [pin_net [flop "$status_block.S_figure_req"] Q]
set ack_sync [pin_net [flop "$status_block.U_ack_cell_sync2.S_data_2buf"] Q]
set req_sync [pin_net [flop "$status_block.U_req_cell_sync2.S_data_2buf"] Q]
set figure_ack [pin_net [flop "$status_block.S_figure_ack"] Q]
set sample_age [pin_net [flop "$status_block.S_sample_age\[1\]"] Q]
set pready [pin_net [flop "$slave_block.S_pready"] Q]
for {set k 0} {$k < 5} {incr k} {
    set status($k) [pin_net [flop "$slave_block.S_status_reg\[$k\]"] Q]
}

foreach port {psel penable pwrite} {
    set apb($port) [port_net IO_apb_$port]
}
for {set bit 2} {$bit < 12} {incr bit} {
    set paddr($bit) [port_net "IO_apb_paddr\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
    set pwdata($bit) [port_net "IO_apb_pwdata\[$bit\]"]
}

# The equality of the two status samples is the other input of the one gate
# that the sample age qualifies.
set age_gates {}
foreach iterm [$sample_age getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        lappend age_gates [$iterm getInst]
    }
}
if {[llength $age_gates] != 1} {
    error "ECO: the sample age feeds [llength $age_gates] gates, expected one commit gate"
}
set commit_gate [lindex $age_gates 0]
set equal_pins {}
foreach iterm [$commit_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $sample_age} {
        lappend equal_pins $iterm
    }
}
if {[llength $equal_pins] != 1} {
    error "ECO: commit gate [$commit_gate getName] has [llength $equal_pins] other inputs"
}
set samples_equal [[lindex $equal_pins 0] getNet]
puts "ECO: commit gate [$commit_gate getName] ([[$commit_gate getMaster] getName]), sample equality on [$samples_equal getName]"

# CORE SIDE
set anchor [flop "$status_block.S_event_pending\[4\]"]
# The frame event waits in S_event_pending[5] and is held in bit 61 of the
# figure set while a transfer runs, as bits 0 to 4 are.
set busy [gate eco_irq_busy sky130_fd_sc_hd__or2_1 [list A $figure_req B $ack_sync]]
set pending_flop [register "$status_block.S_event_pending\[5\]\$_DFF_PP0_" "$status_block.S_event_pending\[5\]" \
    [flop "$status_block.S_event_pending\[4\]"]]
set pending [out_net $pending_flop]
drive $pending_flop D [gate eco_irq_pending_next sky130_fd_sc_hd__a21o_1 [list A1 $pending A2 $busy B1 $frame_done]]
set hold_flop [register "$status_block.S_figure_hold\[61\]\$_DFFE_PP0P_" "$status_block.S_figure_hold\[61\]" \
    [flop "$status_block.S_figure_hold\[60\]"]]
set held [out_net $hold_flop]
drive $hold_flop D [gate eco_irq_hold_next sky130_fd_sc_hd__mux2_1 [list A0 $pending A1 $held S $busy]]

# APB SIDE: TWO AGREEING SAMPLES
set anchor [flop "$status_block.S_figure_1buf\[60\]"]
set sampling [gate eco_irq_sampling sky130_fd_sc_hd__and2b_1 [list A_N $figure_ack B $req_sync]]
set first_flop [register "$status_block.S_figure_1buf\[61\]\$_DFFE_PP0P_" "$status_block.S_figure_1buf\[61\]" \
    [flop "$status_block.S_figure_1buf\[60\]"]]
set first [out_net $first_flop]
set second_flop [register "$status_block.S_figure_2buf\[61\]\$_DFFE_PP0P_" "$status_block.S_figure_2buf\[61\]" \
    [flop "$status_block.S_figure_2buf\[60\]"]]
set second [out_net $second_flop]
drive $first_flop D [gate eco_irq_first_next sky130_fd_sc_hd__mux2_1 [list A0 $first A1 $held S $sampling]]
drive $second_flop D [gate eco_irq_second_next sky130_fd_sc_hd__mux2_1 [list A0 $second A1 $first S $sampling]]

# The new bit joins the comparison of the two samples, so a set commits only
# when all 62 bits agree.
set bit_equal [gate eco_irq_bit_equal sky130_fd_sc_hd__xnor2_1 [list A $first B $second]]
set rest_equal [odb::dbNet_create $block eco_irq_rest_equal]
touch $rest_equal
foreach iterm [$samples_equal getITerms] {
    if {[$iterm isOutputSignal]} {
        set equal_driver [$iterm getInst]
        move_pin $equal_driver [[$iterm getMTerm] getName] $rest_equal
    }
}
set all_equal_gate [odb::dbInst_create $block [master sky130_fd_sc_hd__and2_1] eco_irq_all_equal]
drive $all_equal_gate A $rest_equal
drive $all_equal_gate B $bit_equal
drive $all_equal_gate X $samples_equal
lappend eco_cells $all_equal_gate
dict set anchors $all_equal_gate $anchor
set commit [gate eco_irq_commit sky130_fd_sc_hd__and3_1 [list A $sampling B $sample_age C $samples_equal]]

# ADDRESS DECODE
set anchor [flop "$slave_block.S_status_reg\[4\]"]
# STATUS is word 0x002 and IRQ_ENABLE word 0x00C of paddr[11:2].
set high_low [gate eco_irq_high_low sky130_fd_sc_hd__nor3_1 [list A $paddr(11) B $paddr(10) C $paddr(9)]]
set high_high [gate eco_irq_high_high sky130_fd_sc_hd__nor3_1 [list A $paddr(8) B $paddr(7) C $paddr(6)]]
set enable_low [gate eco_irq_enable_low sky130_fd_sc_hd__and4bb_1 [list A_N $paddr(3) B_N $paddr(2) C $paddr(5) D $paddr(4)]]
set status_low [gate eco_irq_status_low sky130_fd_sc_hd__nor4b_1 [list A $paddr(2) B $paddr(4) C $paddr(5) D_N $paddr(3)]]
set enable_hit [gate eco_irq_enable_hit sky130_fd_sc_hd__and3_1 [list A $high_low B $high_high C $enable_low]]
set status_hit [gate eco_irq_status_hit sky130_fd_sc_hd__and3_1 [list A $high_low B $high_high C $status_low]]

# WRITES
set access [gate eco_irq_access sky130_fd_sc_hd__and4_1 [list A $apb(psel) B $apb(penable) C $pready D $apb(pwrite)]]
set enable_write [gate eco_irq_enable_write sky130_fd_sc_hd__and2_1 [list A $access B $enable_hit]]
set status_clear [gate eco_irq_status_clear sky130_fd_sc_hd__and3_1 [list A $access B $status_hit C $pwdata(5)]]

# STATUS BIT 5
# A new event wins over a write of 1 at the same edge.
set status_flop [register "$slave_block.S_status_reg\[5\]\$_DFF_PP0_" "$slave_block.S_status_reg\[5\]" \
    [flop "$slave_block.S_status_reg\[4\]"]]
set status(5) [out_net $status_flop]
set status_keep [gate eco_irq_status_keep sky130_fd_sc_hd__and2b_1 [list A_N $status_clear B $status(5)]]
drive $status_flop D [gate eco_irq_status_next sky130_fd_sc_hd__a21o_1 [list A1 $commit A2 $second B1 $status_keep]]

# IRQ_ENABLE
for {set bit 0} {$bit < 6} {incr bit} {
    set enable_flop($bit) [register "$slave_block.S_irq_enable_reg\[$bit\]\$_DFFE_PP0P_" "$slave_block.S_irq_enable_reg\[$bit\]" \
        [flop "$slave_block.S_status_reg\[4\]"]]
    set enable($bit) [out_net $enable_flop($bit)]
}
for {set bit 0} {$bit < 6} {incr bit} {
    drive $enable_flop($bit) D [gate eco_irq_enable_next_$bit sky130_fd_sc_hd__mux2_1 \
        [list A0 $enable($bit) A1 $pwdata($bit) S $enable_write]]
}

# INTERRUPT
set pair01 [gate eco_irq_pair01 sky130_fd_sc_hd__a22o_1 [list A1 $status(0) A2 $enable(0) B1 $status(1) B2 $enable(1)]]
set pair23 [gate eco_irq_pair23 sky130_fd_sc_hd__a22o_1 [list A1 $status(2) A2 $enable(2) B1 $status(3) B2 $enable(3)]]
set pair45 [gate eco_irq_pair45 sky130_fd_sc_hd__a22o_1 [list A1 $status(4) A2 $enable(4) B1 $status(5) B2 $enable(5)]]
set irq_flop [register "$slave_block.S_irq_reg\$_DFF_PP0_" "$slave_block.S_irq_reg" \
    [flop "$slave_block.S_status_reg\[4\]"]]
drive $irq_flop D [gate eco_irq_any sky130_fd_sc_hd__or3_1 [list A $pair01 B $pair23 C $pair45]]

set irq_port_net [odb::dbNet_create $block IO_apb_irq]
set irq_port [odb::dbBTerm_create $irq_port_net IO_apb_irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
set output_buffer [odb::dbInst_create $block [master sky130_fd_sc_hd__buf_2] eco_irq_output]
drive $output_buffer A [out_net $irq_flop]
drive $output_buffer X $irq_port_net
lappend eco_cells $output_buffer
dict set anchors $output_buffer $irq_port

# READ DATA AND ERROR RESPONSE
# The response registers load in the setup phase and in each wait cycle.
# The released read value of word 0x00C is 0 and that of STATUS bit 5 is 0,
# so the new fields are ORed into each register's next value under the same
# condition, and word 0x00C no longer answers with an error.
set ready_phase [gate eco_irq_ready_phase sky130_fd_sc_hd__nand2_1 [list A $apb(penable) B $pready]]
set respond [gate eco_irq_respond sky130_fd_sc_hd__and2_1 [list A $apb(psel) B $ready_phase]]
set enable_read [gate eco_irq_enable_read sky130_fd_sc_hd__and2_1 [list A $respond B $enable_hit]]
set status_read [gate eco_irq_status_read sky130_fd_sc_hd__and3_1 [list A $respond B $status_hit C $status(5)]]
for {set bit 0} {$bit < 6} {incr bit} {
    set prdata_flop [flop "$slave_block.S_prdata\[$bit\]"]
    set released [pin_net $prdata_flop D]
    set name eco_irq_prdata_next_$bit
    if {$bit < 5} {
        set next [gate $name sky130_fd_sc_hd__a21o_1 [list A1 $enable_read A2 $enable($bit) B1 $released]]
    } else {
        set next [gate $name sky130_fd_sc_hd__a211o_1 [list A1 $enable_read A2 $enable($bit) B1 $status_read C1 $released]]
    }
    move_pin $prdata_flop D $next
}
set pslverr_flop [flop "$slave_block.S_pslverr"]
move_pin $pslverr_flop D [gate eco_irq_pslverr_next sky130_fd_sc_hd__and2b_1 [list A_N $enable_read B [pin_net $pslverr_flop D]]]

puts "ECO: [llength $eco_cells] cells added, [llength $touched_nets] nets touched"

# SCAN CHAINS
# The new flops go into the top's chain of their own clock, chain 8 for
# core_clk and chain 9 for apb_clk, so that no chain mixes clocks. They follow
# each chain's first flop: the scan input's port path, which its delay cells
# fit to that flop, stays as it is, and the new links run between flops.
set order [dict create]
set order_in [open $::env(ECO_SCAN_ORDER_IN)]
foreach line [split [read $order_in] \n] {
    if {[llength $line] == 3} {
        lassign $line chain position name
        dict set order $chain $position $name
    }
}
close $order_in

set moved_scan_pins {}
proc after_first_flop {chain flops} {
    set second [$::block findInst [dict get $::order $chain 1]]
    if {$second eq "NULL"} {
        error "ECO: flop 1 of chain $chain is not in the layout"
    }
    set previous [pin_net $second SCD]
    foreach flop $flops {
        drive $flop SCD $previous
        set previous [out_net $flop]
    }
    move_pin $second SCD $previous
    lappend ::moved_scan_pins "[$second getName]/SCD"
}
set inserted [dict create 8 [list $pending_flop $hold_flop] \
    9 [list $first_flop $second_flop $status_flop {*}[lmap bit {0 1 2 3 4 5} {set enable_flop($bit)}] $irq_flop]]
dict for {chain flops} $inserted {
    after_first_flop $chain $flops
}

# The order and chain files of release 1.0 get the new flops.
set order_out [open $::env(ECO_SCAN_ORDER_OUT) w]
dict for {chain positions} $order {
    set shift [expr {[dict exists $inserted $chain] ? [llength [dict get $inserted $chain]] : 0}]
    dict for {position name} $positions {
        if {$position > 0} {
            incr position $shift
        }
        puts $order_out "$chain $position $name"
        if {$position == 0 && $shift} {
            set step 1
            foreach flop [dict get $inserted $chain] {
                puts $order_out "$chain $step [string map {\\\[ \[ \\\] \]} [$flop getName]]"
                incr step
            }
        }
    }
}
close $order_out

set chains_in [open $::env(ECO_SCAN_CHAINS_IN)]
set chains_out [open $::env(ECO_SCAN_CHAINS_OUT) w]
foreach line [split [read $chains_in] \n] {
    if {[llength $line] != 6} {
        continue
    }
    lassign $line chain clock scan_in scan_out length owner
    if {[dict exists $inserted $chain]} {
        incr length [llength [dict get $inserted $chain]]
    }
    puts $chains_out "$chain $clock $scan_in $scan_out $length $owner"
}
close $chains_in
close $chains_out

# PORT PIN
# IO_apb_irq takes the free slot at the APB bus pins' pitch nearest the middle
# of that group on the west edge, on their layer and with their shape. The
# APB clock and reset stand with the other clocks and resets, not in it.
set apb_pins {}
foreach bterm [$block getBTerms] {
    if {[string match IO_apb_* [$bterm getName]] && [$bterm getName] ni {IO_apb_irq IO_apb_clk IO_apb_rst_n}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend apb_pins [list [$box yMin] [$box yMax] [$box xMax] [[$box getTechLayer] getName]]
            }
        }
    }
}
set apb_pins [lsort -integer -index 0 $apb_pins]
lassign [lindex $apb_pins 0] low_y - pin_depth pin_layer
set pin_height [expr {[lindex $apb_pins 0 1] - $low_y}]
set pitch [expr {[lindex $apb_pins 1 0] - $low_y}]
set taken {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == 0} {
                lappend taken [list [$box yMin] [$box yMax]]
            }
        }
    }
}
proc slot_free {y taken pitch} {
    foreach span $taken {
        if {abs([lindex $span 0] - $y) < $pitch} {
            return 0
        }
    }
    return 1
}
set middle [expr {([lindex $apb_pins 0 0] + [lindex $apb_pins end 0]) / 2}]
set best ""
foreach pin $apb_pins {
    foreach step {-1 1} {
        set y [expr {[lindex $pin 0] + $step * $pitch}]
        if {[slot_free $y $taken $pitch]} {
            if {$best eq "" || abs($y - $middle) < abs($best - $middle)} {
                set best $y
            }
        }
    }
}
if {$best eq ""} {
    error "ECO: no free pin slot next to the APB pins"
}
set irq_bpin [odb::dbBPin_create $irq_port]
odb::dbBox_create $irq_bpin [[$db getTech] findLayer $pin_layer] 0 $best $pin_depth [expr {$best + $pin_height}]
$irq_bpin setPlacementStatus PLACED
puts "ECO: IO_apb_irq on $pin_layer at y [expr {$best / 1000.0}] um, APB pins from [expr {[lindex $apb_pins 0 0] / 1000.0}] to [expr {[lindex $apb_pins end 0] / 1000.0}] um"

# PLACEMENT
# Each new cell goes into the fill nearest to the cells that it joins. Only
# fill is taken out to make room, so no released cell moves; the gaps that
# are left are filled again after routing.
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [$row getOrient]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
}
set fills [dict create]
foreach candidate [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$candidate getMaster] getName]]} {
        lassign [$candidate getLocation] x y
        dict lappend fills $y [list $x [expr {$x + [[$candidate getMaster] getWidth]}] $candidate]
    }
}
set removed_fill 0

# The centre of the placed cells on the nets of a cell's signal pins. Clock,
# reset and scan enable nets span whole blocks and are left out.
proc centre {inst targets} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [lsearch {CLK RESET_B SCE} [[$iterm getMTerm] getName]] >= 0
            || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $targets $peer]} {
                lassign [dict get $targets $peer] x y
            } elseif {[$peer isPlaced]} {
                set box [$peer getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc take_slot {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y cells} $::fills {
        if {abs($row_y + $::row_height / 2 - $y) > 20 * $::row_height} {
            continue
        }
        set runs {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell start end
            if {[llength $runs] && [lindex $runs end 1] == $start} {
                lset runs end 1 $end
            } else {
                lappend runs [list $start $end]
            }
        }
        foreach run $runs {
            lassign $run start end
            if {$end - $start < $width} {
                continue
            }
            set left [expr {$x - $width / 2}]
            set left [expr {max($start, min($left, $end - $width))}]
            set left [expr {$start + (($left - $start) / $::site_width) * $::site_width}]
            set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $left]
            }
        }
    }
    if {![llength $best]} {
        error "ECO: no room near ($x $y) for [$inst getName]"
    }
    lassign $best - row_y left
    set kept {}
    foreach cell [dict get $::fills $row_y] {
        lassign $cell start end fill
        if {$start < $left + $width && $end > $left} {
            odb::dbInst_destroy $fill
            incr ::removed_fill
        } else {
            lappend kept $cell
        }
    }
    dict set ::fills $row_y $kept
    $inst setOrient [dict get $::rows $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

# A cell goes to the centre of what it joins, held within reach of the
# register or pin that it serves, so that a net to a far block cannot pull it
# away from its own block.
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
proc place_cells {cells} {
    set targets [dict create]
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach cell $cells {
            set point [centre $cell $targets]
            if {![llength $point]} {
                set point [centre_of [dict get $::anchors $cell]]
            }
            lassign $point x y
            lassign [centre_of [dict get $::anchors $cell]] anchor_x anchor_y
            set x [expr {max($anchor_x - $::reach, min($anchor_x + $::reach, $x))}]
            set y [expr {max($anchor_y - $::reach, min($anchor_y + $::reach, $y))}]
            dict set targets $cell [list $x $y]
        }
    }
    foreach cell $cells {
        take_slot $cell {*}[dict get $targets $cell]
    }
}
place_cells $eco_cells
puts "ECO: [llength $eco_cells] cells placed in the room of $removed_fill fill cells"
check_placement -verbose

# TIMING OF THE CHANGE
# Wires are estimated from placement. Only the paths that the change made
# or lengthened are judged and repaired here: the released paths keep their
# routes, and the final extraction times them all.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set endpoints {}
foreach flop [concat [list $pending_flop $hold_flop $first_flop $second_flop $status_flop $irq_flop] \
    [lmap bit {0 1 2 3 4 5} {set enable_flop($bit)}]] {
    lappend endpoints "[$flop getName]/D" "[$flop getName]/SCD"
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend endpoints "[[flop "$slave_block.S_prdata\[$bit\]"] getName]/D"
}
lappend endpoints "[$pslverr_flop getName]/D"
lappend endpoints {*}$moved_scan_pins IO_apb_irq

proc odb_pin {name} {
    set slash [string last / $name]
    return [[$::block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
}


proc slack {pin kind corner} {
    set target [expr {$pin eq "IO_apb_irq" ? [get_ports $pin] : [get_pins $pin]}]
    set ends [find_timing_paths -to $target -path_delay $kind -corner $corner]
    if {![llength $ends]} {
        error "ECO: no timed path ends at $pin"
    }
    return [get_property [lindex $ends 0] slack]
}

proc report_endpoints {title} {
    puts "ECO: $title"
    foreach pin $::endpoints {
        puts [format "  %-90s setup %7.3f  hold %7.3f" $pin [slack $pin max slow] [slack $pin min fast]]
    }
}
puts "ECO: moved scan pins $moved_scan_pins"
report_endpoints "slack at the changed endpoints after placement (ns, setup at slow, hold at fast)"

# HOLD REPAIR
# Paths from the APB ports and the new chain links are short. Each endpoint
# under the flow's hold margin gets delay cells at its pin, as the released
# input-port paths did, while it keeps 2 ns of setup for the next one.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_reserve 2.0
set delay_count 0
foreach pin $endpoints {
    for {set round 0} {$round < 4 && [slack $pin min fast] < $hold_margin && [slack $pin max slow] > $setup_reserve} {incr round} {
        incr delay_count
        set load [expr {$pin eq "IO_apb_irq" ? [get_ports $pin] : [get_pins $pin]}]
        insert_buffer -load_pins $load -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
            -buffer_name eco_irq_hold_$delay_count -net_name eco_irq_hold_net_$delay_count
        set delay_cell [driver_of [expr {$pin eq "IO_apb_irq" ? [[$block findBTerm $pin] getNet] : [[odb_pin $pin] getNet]}]]
        $delay_cell setPlacementStatus NONE
        lappend eco_cells $delay_cell
        dict set anchors $delay_cell [expr {$pin eq "IO_apb_irq" ? [$block findBTerm $pin] : [[odb_pin $pin] getInst]}]
        foreach iterm [$delay_cell getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
            }
        }
        place_cells [list $delay_cell]
        estimate_parasitics -placement
    }
}
report_endpoints "slack at the changed endpoints after $delay_count delay cells"
foreach pin $endpoints {
    if {[slack $pin max slow] < 0 || [slack $pin min fast] < 0} {
        error "ECO: $pin misses timing after repair"
    }
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
    write_db $::env(ECO_OUT_DB)
    exit
}

# ROUTING
# The wires of every net whose pins changed go, and the router wires them
# again with the layers and adjustment of the released global route.
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -signal met1-met5 -clock met3-met5
set rerouted 0
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1

# FILL AND SUPPLIES
set before [llength [$block getInsts]]
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set refill [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose

# CHANGE REPORT
set report [open $reports/change.txt w]
puts $report "cells_added [llength $eco_cells]"
puts $report "fill_removed $removed_fill"
puts $report "fill_added $refill"
puts $report "nets_rerouted [llength $touched_nets]"
puts $report "delay_cells $delay_count"
foreach cell $eco_cells {
    lassign [$cell getLocation] x y
    puts $report [format "cell %s %s %.2f %.2f" [$cell getName] [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach net $touched_nets {
    puts $report "net [$net getName] [llength [$net getITerms]]"
}
close $report
puts "ECO: [llength $eco_cells] cells added, $removed_fill fill cells removed, $refill added, [llength $touched_nets] nets rerouted"
write_db $::env(ECO_OUT_DB)
