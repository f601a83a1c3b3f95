# SCAN CHAIN FILES
# Chains 0 to 7 run through the partitions: partition i takes IO_scan_in[2i+k]
# on I_scan_in[k] and drives IO_scan_out[2i+k] from O_scan_out[k]. Chains 8
# and 9 are the top's own. Each line of the order file is a chain, a position
# from the scan input and a flop, with partition flops under their instance.
lassign $argv top_order column_order summary_file order_file

set orders {}
set file [open $column_order]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
        dict lappend orders [lindex $line 0] [lindex $line 1]
    }
}
close $file
if {[dict size $orders] != 2} {
    error "expected two partition chains in $column_order, found [dict size $orders]"
}

set summary [open $summary_file w]
set order [open $order_file w]
for {set i 0} {$i < 4} {incr i} {
    foreach k {0 1} {
        set chain [expr {2 * $i + $k}]
        set flops [dict get $orders $k]
        puts $summary "$chain core_clk IO_scan_in\[$chain\] IO_scan_out\[$chain\] [llength $flops] U${i}_col_column_module"
        set position 0
        foreach flop $flops {
            puts $order "$chain $position U${i}_col_column_module/$flop"
            incr position
        }
    }
}

set top {}
set file [open $top_order]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
        dict lappend top [lindex $line 0] [lindex $line 2]
    }
}
close $file
foreach {chain clock} {8 core_clk 9 apb_clk} {
    if {![dict exists $top $chain]} {
        error "chain $chain missing from $top_order"
    }
    set flops [dict get $top $chain]
    puts $summary "$chain $clock IO_scan_in\[$chain\] IO_scan_out\[$chain\] [llength $flops] top"
    set position 0
    foreach flop $flops {
        puts $order "$chain $position $flop"
        incr position
    }
}
close $summary
close $order
