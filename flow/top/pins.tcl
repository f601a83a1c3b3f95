source [file join [file dirname [info script]] pin_table.tcl]

# FROZEN PIN SHAPES
# The chip routes to release 1.1's pins, so every signal pin is placed on its
# released shape and the pin placer has nothing left to move. The release had
# the clock, reset, scan and pixel pins in the front-end channel between the
# SRAM rows on the west edge, the APB pins north of it beyond SRAM M0, and the
# depth stream on the east edge beside the depth FIFO.
set placed 0
foreach {name layer x1 y1 x2 y2} $release_pins {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        error "pin table: no single port $name"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    incr placed
}

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr signal_ports
    }
}
if {$placed != $release_pin_count || $placed != $signal_ports} {
    error "pin table: $placed pins placed, $release_pin_count in the table, $signal_ports ports"
}
