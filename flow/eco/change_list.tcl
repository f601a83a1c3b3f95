# CHANGE LIST
# Reads the list of a metal-only change into a dict with two keys: uses,
# spare name to {role pins}, where pins maps each signal pin to its net, and
# moves, a list of {instance pin net}. Lines are split on blanks, not parsed
# as Tcl lists, because net names hold brackets.
proc change_list_read {path} {
    set uses {}
    set moves {}
    set handle [open $path]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        if {![llength $words]} {
            continue
        }
        set where "$path:$number"
        switch -- [lindex $words 0] {
            use {
                if {[llength $words] < 4} {
                    error "$where: a use line needs a spare, a role and its pins"
                }
                set spare [lindex $words 1]
                if {[dict exists $uses $spare]} {
                    error "$where: $spare is used twice"
                }
                set pins {}
                foreach pair [lrange $words 3 end] {
                    if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin net]} {
                        error "$where: '$pair' is no PIN=net pair"
                    }
                    if {[dict exists $pins $pin]} {
                        error "$where: pin $pin of $spare listed twice"
                    }
                    dict set pins $pin $net
                }
                dict set uses $spare [dict create role [lindex $words 2] pins $pins]
            }
            move {
                if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
                    error "$where: a move line is 'move <instance>/<pin> <net>'"
                }
                lappend moves [list $inst $pin [lindex $words 2]]
            }
            default {
                error "$where: unknown statement '[lindex $words 0]'"
            }
        }
    }
    close $handle
    if {![dict size $uses]} {
        error "$path: no spare is used"
    }
    return [dict create uses $uses moves $moves]
}

# The spares that a change uses, from the list that SPARE_CHANGES names, or
# none when it is unset or empty.
proc change_list_used {} {
    if {![info exists ::env(SPARE_CHANGES)] || $::env(SPARE_CHANGES) eq ""} {
        return {}
    }
    return [dict get [change_list_read $::env(SPARE_CHANGES)] uses]
}

# The database escapes brackets in some net names, and the list writes none.
proc change_list_name {name} {
    string map {\\ {}} $name
}
