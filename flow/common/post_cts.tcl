# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival, which only exists once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
foreach sdc $::env(CONSTRAINTS_SDC) {
    read_sdc $sdc
}
estimate_parasitics -placement

# PORT BUFFERS
# The scan ports are joined to their chains after the flow buffered the
# ports, so a port that still meets logic or a register directly gets its
# buffer here. The buffer is put at the pin, because insert_buffer leaves it
# beside the loads and the wire back to the pin would load the port.
set block [ord::get_db_block]

proc put_at_pin {port inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [[$block findBTerm [get_name $port]] getFirstPinLocation] found x y
    set master [$inst getMaster]
    $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}] \
        [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
}

foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property [get_lib_cells -of_objects [$load instance]] is_buffer]} {
            insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name port_buffer -net_name port_net
            set buffer [[lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0] instance]
            put_at_pin $port [$block findInst [get_full_name $buffer]]
            break
        }
    }
}
foreach port [all_outputs] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        if {[get_property [get_lib_cells -of_objects [$driver instance]] is_sequential]} {
            insert_buffer -load_pins $port -buffer_cell sky130_fd_sc_hd__buf_2 \
                -buffer_name port_buffer -net_name port_net
            set buffer [[lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0] instance]
            put_at_pin $port [$block findInst [get_full_name $buffer]]
        }
    }
}

# Repair can fold a port buffer into the gate behind it, which leaves the
# port on logic. The buffer next to every port is kept as it is.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set cell [$pin instance]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            set_dont_touch $cell
        }
    }
}

# SCAN ENABLE TREE
# Under case analysis the scan enable net kept its placement buffering. With
# the case lifted it is repaired like any other signal.
repair_design_helper

# TIMING REPAIR
repair_timing_helper

# HOLD AT INPUT PORTS
# Hold repair left a scan input at +0.014 ns at ff after routing, although
# it had the full margin here. Its flop is clocked 0.18 ns after the mean
# arrival that the port delay counts from, and routing moves both. A load
# whose path from an input port keeps less than 0.2 ns above the hold margin
# at the fast corner, and at least 2 ns of setup at the slow one, gets a
# delay cell in front of it.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.2}]
set hold_loads {}
foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay min -corner fast \
            -group_path_count 64 -endpoint_path_count 1 -slack_max $hold_margin] {
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        if {[string first / $name] < 0} {
            continue
        }
        set setup [find_timing_paths -from $port -to $endpoint -path_delay max -corner slow]
        if {[llength $setup] && [get_property [lindex $setup 0] slack] < 2.0} {
            continue
        }
        dict set hold_loads $name 1
    }
}
foreach load [dict keys $hold_loads] {
    insert_buffer -load_pins [get_pins $load] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
        -buffer_name hold_port -net_name hold_port_net
}
puts "hold at input ports: [dict size $hold_loads] loads behind a delay cell"
detailed_placement
check_placement -verbose

# CLOCK TREE REPORT
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
