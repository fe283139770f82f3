# Clock-tree slew at one corner in one mode

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

# Collect the pins of a clock net and walk on through buffers, gates and muxes
proc walk_clock_net {net} {
    set net_name [get_property $net full_name]
    if {[info exists ::walked($net_name)]} return
    set ::walked($net_name) 1
    foreach pin [get_pins -of_objects $net] {
        set ::tree_pins([get_property $pin full_name]) $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]

        # Stop at register and macro clock pins, and walk on through clock gates and every other cell
        set gate [regexp {^ICG} [get_property $cell ref_name]]
        if {!$gate && [llength [get_pins -of_objects $cell -filter "is_register_clock==1"]] > 0} {
            incr ::sinks
            if {![get_property $pin is_register_clock]} { lappend ::data_sinks [get_property $pin full_name] }
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            # Stop at an open output, such as a spare clock buffer's, which has no net to time or extract
            set output_net [$output net]
            if {$output_net eq "NULL" || $output_net eq ""} continue
            set ::tree_pins([get_property $output full_name]) $output
            walk_clock_net $output_net
        }
    }
}

run_check clock_slew {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    set def_file [input_file CHECK_DEF]
    set sdc_file [input_file CHECK_SDC]
    set limit_sdc [input_file CHECK_LIMIT_SDC]
    if {![info exists ::libraries($corner)]} { check_fail - "no libraries for corner $corner" }

    # Take the clock-path transition limit from the constraints
    set limits [regexp -all -inline {set_max_transition\s+-clock_path\s+([0-9.]+)} [read [open $limit_sdc]]]
    if {[llength $limits] != 2} { check_fail - "no single set_max_transition -clock_path in $limit_sdc" }
    set limit [lindex $limits 1]
    progress "corner $corner, mode $mode, clock-path transition limit $limit ps from $limit_sdc"

    # Read the layout, the mode's constraints and the parasitics
    read_layout $def_file $corner
    set ::clock_tree_built 1
    read_sdc $sdc_file
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef [input_file CHECK_SPEF]
        progress "parasitics extracted, from $::env(CHECK_SPEF)"
    } else {
        source $::platform_dir/setRC.tcl
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
        progress "parasitics estimated from placement, so the figures are estimates"
    }

    # Walk every clock from its source ports
    set ::sinks 0
    set ::data_sinks {}
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_property $source full_name]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock source [get_property $source full_name] has no net" }
            set net [get_nets -quiet [[$bterm getNet] getName]]
            if {[llength $net] != 1} { error "clock net [[$bterm getNet] getName] not found" }
            walk_clock_net $net
        }
    }
    progress "[array size ::tree_pins] tree pins, $::sinks register and macro clock pins"
    foreach name [lrange $::data_sinks 0 4] { progress "clock reaches a data pin: $name" }

    # Every pin that the timer sees as clock must be in the walk
    # The spare flops' and clock gates' clock pins are tied low until a metal change uses them, so they are left out.
    set missed 0
    set spare_pins 0
    foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
        set name [get_property $pin full_name]
        if {[string match spare_* $name]} {
            incr spare_pins
            continue
        }
        if {![info exists ::tree_pins($name)]} { incr missed }
    }
    progress "$spare_pins clock pins of spare cells left out"
    if {$missed > 0} { check_fail - "the walk missed $missed pins that the timer counts as clock" }
    if {$::sinks == 0} { check_fail - "no register or macro clock pin found" }

    # Every tree net must carry extracted parasitics
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        set bare [lmap pin [unannotated_drivers] { expr {[info exists ::tree_pins($pin)] ? $pin : [continue]} }]
        if {[llength $bare] > 0} { check_fail - "[llength $bare] tree nets have no parasitics, such as the one from [lindex $bare 0]" }
        progress "every tree net carries extracted parasitics"
    }

    # Read the slew at every tree pin
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name [array names ::tree_pins] {
        set slew [get_property $::tree_pins($name) slew_max]
        if {![string is double -strict $slew]} { check_fail - "no slew at $name" }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 5} { progress [format "over the limit: %s %.1f ps" $name $slew] }
        }
    }
    set figure [format "%.1fps" $worst]
    puts [format "RESULT %s %s %d %.1f %d %s %s" $corner $mode [array size ::tree_pins] $worst $over $limit $worst_pin]
    progress [format "worst slew %.1f ps at %s, %d of %d pins over %s ps" $worst $worst_pin $over [array size ::tree_pins] $limit]
    if {$over > 0} { check_fail $figure "$over pins over $limit ps at $corner in $mode" }
    check_pass $figure
}
