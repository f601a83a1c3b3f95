# Shortest and longest clock tree path of a timing view's clock pin, each as
# its table gives it at the pin's slew.
proc tree_paths {path pin slew} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $path"
    }
    set body_text [string range $text $start end]
    set found {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(([^)]*)\)\s*\{([^\}]*)\}}]
        if {![regexp $pattern $body_text -> template body]} {
            error "no ${kind}_clock_tree_path on $pin in $path"
        }
        regexp {values\s*\(([^)]*)\)} $body -> values
        set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
        set slews $slew
        if {[llength $numbers] > 1} {
            set pattern [string map [list NAME $template] {lu_table_template\s*\(\s*NAME\s*\)\s*\{[^\}]*index_1\s*\("([^"]*)"}]
            if {![regexp $pattern $text -> index]} {
                error "no template $template in $path"
            }
            set slews [split [string map {" " ""} $index] ,]
        }
        dict set found $kind [interpolate $slews $numbers $slew]
    }
    return $found
}

proc interpolate {xs ys x} {
    if {[llength $ys] == 1} {
        return [lindex $ys 0]
    }
    set last [expr {[llength $xs] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $xs $i+1]} {incr i} {}
    lassign [lrange $xs $i $i+1] x0 x1
    lassign [lrange $ys $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
