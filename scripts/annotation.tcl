# PARASITICS
# FLAT_SKIP_SPEF names copies whose SPEF is left out, to see the annotation
# check fail. The caller sets mode, corner and columns.
source [file join [file dirname [info script]] .. flow eco change_list.tcl]
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : {}}]
read_spef $::env(FLAT_TOP_SPEF)
foreach column $columns {
    if {$column in $skipped} {
        puts "NOTE $mode $corner: SPEF of $column left out"
        continue
    }
    read_spef -path $column $::env(FLAT_COLUMN_SPEF)
}

# UNANNOTATED DRIVERS
# Every driver must have parasitics, except for these kinds, which drive no
# wire at all:
#  - tie: the unused output of a tie cell, which has no net.
#  - load: the output of a buffer or inverter that repair left as a load on
#    a data net. The output has no net, and the input is annotated on the net
#    that it loads.
#  - open: one output of a two-output cell (a full adder's carry) that has
#    no net, where repair's rebuild of an adder left it without a load.
#  - sram_port1: the read data of the SRAMs' second port, which the wrappers
#    hold deselected and leave open. The nets have no loads.
#  - spare: an output of a spare cell, with no net or on a net without loads.
#    A spare is found by its name (spare_<cluster>_<n>_<cell>), and the name
#    must end in its own master. A spare that the change list in
#    SPARE_CHANGES uses is an ordinary cell and is no such kind.
# Anything else, boundary nets included, fails the run. Note that the report
# only lists a driver whose own piece of the net lacks parasitics. A copy
# whose SPEF misses its port nets is therefore seen only at the nets between
# two copies, not at those that the top drives or loads.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set used_spares [change_list_used]
set kinds {tie 0 load 0 open 0 sram_port1 0 spare 0 other 0}
set spare_cell {(^|/)spare_[^/]+_[0-9]+_(nand2_2|nor2_2|inv_2|mux2_2|xor2_2|a21oi_2|o21ai_2|sdfrtp_1|sdfstp_1|buf_4|dlygate4sd3_1|conb_1)$}
set others {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        dict set found $section $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    set inputs [llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]
    set outputs [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]
    set master [get_property $cell ref_name]
    if {$section eq "unannotated" && [regexp $spare_cell [get_full_name $cell] -> - spare]
            && $master eq "sky130_fd_sc_hd__$spare" && ![dict exists $used_spares [get_full_name $cell]]
            && ($net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        set kind spare
    } elseif {$section eq "unannotated" && $net eq "" && $inputs == 0} {
        set kind tie
    } elseif {$section eq "unannotated" && $net eq "" && $inputs == 1 && $outputs == 1} {
        set kind load
    } elseif {$section eq "unannotated" && $net eq "" && $inputs > 0 && $outputs > 1} {
        set kind open
    } elseif {$section eq "unannotated" && [string match sky130_sram_* $master]
            && [string match {dout1\[*\]} [get_property $pin lib_pin_name]]
            && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        set kind sram_port1
    } else {
        set kind other
        lappend others "$section $name ($master)"
    }
    dict incr kinds $kind
}
if {![info exists found] || ![dict exists $found unannotated] || ![dict exists $found "partially unannotated"]} {
    puts "FAIL $mode $corner: parasitic annotation not read"
    exit 1
}
set listed [tcl::mathop::+ {*}[dict values $kinds]]
set reported [expr {[dict get $found unannotated] + [dict get $found "partially unannotated"]}]
set cells [llength [get_cells -hierarchical *]]
puts [format "FIGURE %s %s %d drivers without parasitics over %d cells: %s" $mode $corner $reported $cells \
    [join [lmap {kind count} $kinds { string cat $kind " " $count }] ", "]]
puts "SPARES $mode $corner: [dict get $kinds spare] open spare outputs without parasitics"
if {[dict size $used_spares]} {
    puts "SPARES $mode $corner: [dict size $used_spares] used spares from the change list, counted as ordinary cells"
}
if {$listed != $reported} {
    puts "FAIL $mode $corner: $reported drivers reported without parasitics, $listed listed"
    exit 1
}
if {[dict get $kinds other]} {
    foreach driver [lrange $others 0 19] {
        puts "UNANNOTATED $mode $corner $driver"
    }
    puts "FAIL $mode $corner: [dict get $kinds other] drivers without parasitics are of no named kind"
    exit 1
}
