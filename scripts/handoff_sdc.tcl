# Hand-off constraints against the project's, one mode and corner a session

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

# Measure the delay, slack and common-path credit at each port
# An input's delay is its arrival at the port. An output's delay is what its output delay takes from the
# capture edge, so that a reference pin's clock arrival counts in it. Each side keeps its worst timed path
# and, apart, its worst path under a set_max_delay bound.
proc measure_ports {} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $side]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side]
            }
            set worst [dict create timed {} bounded {}]
            foreach path $paths {
                set kind [expr {[$path is_path_delay] ? "bounded" : "timed"}]
                set slack [expr {1e12 * [$path slack]}]
                if {[dict get $worst $kind] ne "" && $slack >= [lindex [dict get $worst $kind] 1]} continue
                if {$direction eq "input"} {
                    set delay [expr {1e12 * [[[$path path] start_path] arrival]}]
                } elseif {$side eq "max"} {
                    set delay [expr {1e12 * ([$path margin] - [$path target_clk_delay])}]
                } else {
                    set delay [expr {-1e12 * ([$path margin] + [$path target_clk_delay])}]
                }
                dict set worst $kind [list $delay $slack [expr {1e12 * abs([$path check_crpr])}]]
            }
            dict for {kind values} $worst {
                if {$values eq ""} {
                    lappend rows [list $name $side $kind - - -]
                } else {
                    lappend rows [list $name $side $kind {*}[lmap value $values { format %.3f $value }]]
                }
            }
        }
    }
    if {[llength $rows] < 100} { check_fail - "only [llength $rows] port rows" }
    return $rows
}

# Find the worst setup and hold slack of paths that neither start nor end at a port
proc internal_slack {} {
    set ports [concat [all_inputs] [all_outputs]]
    set found {}
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
            if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} continue
            set slack [expr {1e12 * [$path slack]}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { check_fail - "no internal $side path" }
        lappend found [list internal $side timed - [format %.3f $worst] -]
    }
    return $found
}

run_check handoff_sdc {
    set view $::env(SDC_VIEW)
    set mode $::env(SDC_MODE)
    set corner $::env(SDC_CORNER)
    set sdc_file [file normalize [input_file SDC_FILE]]
    set rows_file $::env(SDC_ROWS)
    set db_file [input_file SDC_DB]
    set spef [input_file SDC_SPEF]

    # Refuse a hand-off file that reads another file before any timing
    # The hand-off constraints must stand alone, so any source command in them fails the check.
    if {$view eq "handoff"} {
        set input [open $sdc_file]
        set text [read $input]
        close $input
        foreach line [split $text \n] {
            if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} { check_fail - "$mode $corner: the hand-off SDC sources $sourced" }
            if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $line]} {
                check_fail - "$mode $corner: the hand-off SDC uses a reference pin: [string range $line 0 80]"
            }
        }
        rename ::source ::handoff_sdc_source
        proc ::source {args} {
            set file [file normalize [lindex $args end]]
            if {$file ne $::sdc_file} { check_fail - "$::mode $::corner: the hand-off SDC sources $file" }
            uplevel 1 [list ::handoff_sdc_source {*}$args]
        }
        if {[llength [info commands at_mean_arrival]]} { check_fail - "$mode $corner: the session already holds at_mean_arrival" }
    }

    # Read the final layout with this corner's parasitics and the constraints
    read_views $corner
    read_db $db_file
    read_spef $spef
    if {$view eq "project"} { set ::clock_tree_built 1 }
    read_sdc $sdc_file
    progress "$mode $corner: $view constraints $sdc_file"

    # Measure every port and the internal paths
    set rows [concat [measure_ports] [internal_slack]]
    if {$view eq "project"} {

        # Measure the ports again without common-path credit, as the hand-off constraints see them
        # Without the credit another launch register can become a port's worst, so the slack that the
        # hand-off constraints must give is measured, not derived from the worst path's credit.
        set ::sta_crpr_enabled 0
        set uncredited {}
        foreach row [measure_ports] { dict set uncredited [lrange $row 0 2] [lindex $row 4] }
        set ::sta_crpr_enabled 1
        set output [open $rows_file w]
        foreach row $rows {
            set key [lrange $row 0 2]
            puts $output [list {*}$row [expr {[dict exists $uncredited $key] ? [dict get $uncredited $key] : "-"}]]
        }
        close $output
        progress "$mode $corner: [llength $rows] rows in $rows_file"
        check_pass "$mode $corner project rows"
    }

    # Compare each row with the project's
    set input [open [input_file SDC_PROJECT_ROWS]]
    set project {}
    foreach line [split [string trim [read $input]] \n] {
        if {[catch {llength $line} count] || $count != 7} { check_fail - "unparsed line: $line" }
        dict set project [lrange $line 0 2] [lrange $line 3 6]
    }
    close $input
    if {[dict size $project] != [llength $rows]} {
        check_fail - "$mode $corner: [llength $rows] rows against [dict size $project] of the project's constraints"
    }
    set misses {}
    set largest_credit 0.0
    set worst_port ""
    set bounded_rows 0
    set bounded_gain 0.0
    foreach row $rows {
        lassign $row name side kind delay slack credit
        set key [list $name $side $kind]
        if {![dict exists $project $key]} {
            lappend misses "$key: no project row"
            continue
        }
        lassign [dict get $project $key] project_delay project_slack project_credit uncredited_slack
        if {$delay eq "-" || $project_delay eq "-"} {
            if {$delay ne $project_delay} { lappend misses "$key: delay $delay against $project_delay" }
            if {$name ne "internal"} continue
        } elseif {$kind eq "bounded"} {

            # Note the bounded paths, whose set_max_delay ignores the reference pin's arrival but not a figure
            incr bounded_rows
            set bounded_gain [expr {max($bounded_gain, $slack - $project_slack)}]
            continue
        } elseif {abs($delay - $project_delay) > 0.01} {
            lappend misses "$key: delay $delay against $project_delay ps"
            continue
        }

        # Judge the slack, which differs only by the credit that a reference pin shares with the launch
        if {$name eq "internal"} {
            set expected $project_slack
        } else {
            set expected $uncredited_slack
        }
        if {![string is double -strict $expected] || abs($slack - $expected) > 0.01} {
            lappend misses "$key: slack $slack against $expected ps without credit ($project_slack ps with it)"
        }
        set lost [expr {$project_slack - $slack}]
        set largest_credit [expr {max($largest_credit, $lost)}]
        if {$name ne "internal" && ($worst_port eq "" || $slack < [lindex $worst_port 2])} {
            set worst_port [list $name $side $slack $project_slack]
        }
    }
    if {[llength $misses]} {
        foreach miss [lrange $misses 0 19] { progress "miss $miss" }
        check_fail [llength $misses] "$mode $corner: [llength $misses] rows differ, first [lindex $misses 0]"
    }
    lassign $worst_port name side slack project_slack
    progress [format "%s %s: worst timed port %s %s at %.1f ps, %.1f ps with the reference pin's common-path credit" \
                  $mode $corner $name $side $slack $project_slack]
    progress [format "%s %s: %d bounded port paths, up to %.1f ps more slack than with the reference pin" \
                  $mode $corner $bounded_rows $bounded_gain]
    check_pass [format "%s %s %d rows, delays equal, credit up to %.1f ps" $mode $corner [llength $rows] $largest_credit]
}
