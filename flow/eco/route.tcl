# SCRATCH SESSION
# Read from DEF, since the routed database crashes the router here. Every net
# but the touched ones is special wiring in this DEF, and the router leaves it.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# TOUCHED NETS
# New and cut nets are routed whole. An extended net is held like the rest,
# and its branch net is routed from the new pins to its wiring.
set branches [dict create]
set branch_file [open $::env(ECO_BRANCHES)]
foreach line [split [read $branch_file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 7} {
        dict set branches [lindex $words 1] [lindex $words 0]
    } elseif {[llength $words]} {
        fail "unparsed line in $::env(ECO_BRANCHES): $line"
    }
}
close $branch_file

set expected 0
set routed_nets {}
set touched [open $::env(ECO_TOUCHED)]
foreach line [split [read $touched] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [regexp -all -inline {\S+} $line] kind name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "touched net $name is not in the scratch DEF"
    }
    if {$kind eq "extended"} {
        if {![$net isSpecial] || ![dict exists $branches $name]} {
            fail "extended net $name is not held with a branch"
        }
        set net [$block findNet [dict get $branches $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
        fail "no regular net to route for $kind net $name"
    }
    incr expected
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed_nets $net
    }
}
close $touched

set regular 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr regular
    }
}
puts "ECO: $regular regular nets, [llength $routed_nets] of them to route"
if {$regular != $expected} {
    fail "$regular regular nets in the scratch DEF, $expected expected"
}

# ROUTING
# The change is wired on met1 to met3 and their vias. Antennas are cured by
# metal alone, since the change adds no cell.
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 {*}$::env(ECO_ROUTE_OPTIONS) \
    -output_drc $::env(ECO_REPORTS)/scratch_route_drc.rpt -verbose 1

# CHECKS
if {[llength [$block getInsts]] != $cells_before} {
    fail "routing added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
foreach net $routed_nets {
    if {[$net getWire] eq "NULL"} {
        fail "[$net getName] has no wiring after routing"
    }
}
write_def $::env(ECO_ROUTED_DEF)
puts "ECO: [llength $routed_nets] nets routed, scratch DEF $::env(ECO_ROUTED_DEF) written"
