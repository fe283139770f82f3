# Feed points and node voltages of the supply grid, for the IR reports

# Read and write whole files
proc read_text {path} {
    set input [open $path]
    set text [read $input]
    close $input
    return $text
}

proc write_text {path text} {
    set output [open $path w]
    puts -nonewline $output $text
    close $output
}

# Read the feed points of each supply net from the grid stage's TOML
proc read_feed_points {path} {
    set points [dict create]
    set number {-?[0-9]+(?:\.[0-9]*)?}
    set point "\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
    set section ""
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        if {[regexp {^\[(\w+)\]$} $line -> section]} { continue }
        if {$section ne "power" || ![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net list]} {
            check_fail - "$path: unparsed line: $line"
        }
        set feeds {}
        foreach {match layer x y} [regexp -all -inline $point $list] { lappend feeds [list $layer $x $y] }
        regsub -all $point $list "" rest
        if {[string trim $rest " ,"] ne "" || [llength $feeds] == 0} {
            check_fail - "$path: unparsed feed points of $net"
        }
        dict set points $net $feeds
    }
    return $points
}

# Check that a feed point lies on the net's top-layer wiring
proc on_top_wiring {net layer x y} {
    set top_level 0
    set hit 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set box_layer [$box getTechLayer]
            set top_level [expr {max($top_level, [$box_layer getRoutingLevel])}]
            if {[$box_layer getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                set hit 1
            }
        }
    }
    set layer_level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    return [expr {$hit && $layer_level == $top_level}]
}

# Write a net's feed points as a source file of the grid analysis, each at the net's level
proc write_sources {net feeds level path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} { check_fail - "no net $net in the layout" }
    set lines {}
    foreach feed $feeds {
        lassign $feed layer x y
        if {![on_top_wiring $db_net $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
            check_fail - "feed point ($x, $y) of $net is not on its top-layer wiring ($layer)"
        }
        lappend lines "$x,$y,0,$level"
    }
    write_text $path "[join $lines \n]\n"
    return [llength $lines]
}

# Find the terminal with the largest drop in a file of node voltages, as drop, fields and count
proc worst_node {net supply path} {
    set worst -1.0
    set worst_fields {}
    set nodes 0
    foreach line [lrange [split [read_text $path] \n] 1 end] {
        if {$line eq ""} { continue }
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} { check_fail - "unparsed line of $path: $line" }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        incr nodes
        if {$drop > $worst} {
            set worst $drop
            set worst_fields $fields
        }
    }
    if {$nodes == 0} { check_fail - "no nodes in $path" }
    return [list $worst $worst_fields $nodes]
}

# Name the instance terminal of a line of the node voltages
proc worst_place {fields} {
    lassign $fields instance terminal layer x y
    return "$instance/$terminal on $layer at ($x, $y) um"
}
