# Wire delay at SS and the cost of a spare gate that a metal-only ECO wires into a path

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

set spare_gates {NAND2x1 AND2x2 INVx1 BUFx2 AOI22x1}
set spare_reaches {5 10 15 20}
set min_distance 2.0
set max_distance 40.0
set min_nets 100
set min_class_nets 20
set window 0.2
set ladder_segments 20

# Take the median of a list of numbers
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# Fit y = intercept + slope * x by least squares, with the share of variance it explains
proc line_fit {xs ys} {
    set count [llength $xs]
    set sum_x 0.0; set sum_y 0.0; set sum_xx 0.0; set sum_xy 0.0
    foreach x $xs y $ys {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]
        set sum_xy [expr {$sum_xy + $x * $y}]
    }
    set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
    set intercept [expr {($sum_y - $slope * $sum_x) / $count}]
    set mean_y [expr {$sum_y / $count}]
    set residual 0.0; set total 0.0
    foreach x $xs y $ys {
        set residual [expr {$residual + ($y - $intercept - $slope * $x) ** 2}]
        set total [expr {$total + ($y - $mean_y) ** 2}]
    }
    return [list $slope $intercept [expr {$total > 0 ? 1.0 - $residual / $total : 0.0}]]
}

# Sum a routed wire's segment lengths by layer, in database units
# Each path of the encoded wire starts afresh, and a via moves its last point to the via's other layer.
proc layer_lengths {wire} {
    set lengths [dict create]
    set decoder $::wire_decoder
    $decoder begin $wire
    set open 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            if {$open && $layer eq $last_layer} {
                dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            lassign [list 1 $x $y $layer] open last_x last_y last_layer
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            lassign [$decoder getPoint] last_x last_y
            set last_layer [[$decoder getLayer] getName]
            set open 1
        } elseif {$opcode != $odb::dbWireDecoder_RECT && $opcode != $odb::dbWireDecoder_ITERM
                  && $opcode != $odb::dbWireDecoder_BTERM && $opcode != $odb::dbWireDecoder_RULE} {
            set open 0
        }
    }
    return $lengths
}

# List one field of each measured net
proc field {rows name} {
    return [lmap row $rows { dict get $row $name }]
}

# List each measured net's wire delay per um of distance
proc per_um {rows} {
    return [lmap row $rows { expr {[dict get $row delay] / [dict get $row distance]} }]
}

# Keep the measured nets whose distance lies in a range
proc nets_between {rows low high} {
    set kept {}
    foreach row $rows {
        set distance [dict get $row distance]
        if {$distance >= $low && ($distance < $high || $high == $::max_distance && $distance == $high)} { lappend kept $row }
    }
    return $kept
}

# Keep the measured nets whose wire is mostly on a layer
proc nets_on {rows layer} {
    set kept {}
    foreach row $rows { if {[dict get $row class] eq $layer} { lappend kept $row } }
    return $kept
}

# Find the worst late delay of each transition pair from one pin to another, in ps
proc arc_delays {from to} {
    set delays [dict create]
    foreach edge [get_timing_edges -from $from -to $to] {
        foreach arc [$edge timing_arcs] {
            set key "[$arc from_edge][$arc to_edge]"
            set delay [expr {1e12 * [$edge arc_delay $arc $::scene max]}]
            if {![dict exists $delays $key] || $delay > [dict get $delays $key]} { dict set delays $key $delay }
        }
    }
    return $delays
}

# Name a master's signal pins of one direction
proc signal_pins {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} { lappend names [$mterm getName] }
    }
    return $names
}

# Write a wire as a uniform ladder of resistors, with half a segment's capacitance at each end
proc write_ladder {channel net driver load resistance capacitance} {
    set segments $::ladder_segments
    set segment_r [expr {$resistance / $segments}]
    set segment_c [expr {$capacitance / $segments}]
    puts $channel "*D_NET $net [format %.6f $capacitance]"
    puts $channel "*CONN\n*I $driver O\n*I $load I\n*CAP"
    puts $channel "1 $driver [format %.6f [expr {$segment_c / 2}]]"
    for {set node 1} {$node < $segments} {incr node} {
        puts $channel "[expr {$node + 1}] $net:$node [format %.6f $segment_c]"
    }
    puts $channel "[expr {$segments + 1}] $load [format %.6f [expr {$segment_c / 2}]]"
    puts $channel "*RES"
    set previous $driver
    for {set node 1} {$node <= $segments} {incr node} {
        set next [expr {$node == $segments ? $load : "$net:$node"}]
        puts $channel "$node $previous $next [format %.4f $segment_r]"
        set previous $next
    }
    puts $channel "*END\n"
}

run_check wire_delay {
    set started [clock seconds]
    set def_file [input_file WIRE_DELAY_DEF]
    set report $::env(WIRE_DELAY_REPORT)
    set work_dir $::env(WIRE_DELAY_WORK)
    file mkdir [file dirname $report] $work_dir
    read_layout $def_file SS
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::wire_decoder [odb::dbWireDecoder]

    # Sum the wire of each routed two-pin signal net by layer, as the DEF has it
    # A layout without routes, such as a placed stage, has none and fails here before extraction.
    set routed 0
    set net_lengths [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        incr routed
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        dict set net_lengths [$net getName] [layer_lengths [$net getWire]]
    }
    if {$routed == 0} { check_fail - "no routed signal net in $def_file, give the DEF of a routed stage" }
    progress "$routed routed signal nets, [dict size $net_lengths] of them with two pins"

    # Extract the layout with the kit's rules, or read the given parasitics
    # The kit's LEF has no via resistance, and the extraction would take the vias as shorts without it.
    if {[info exists ::env(WIRE_DELAY_SPEF)] && $::env(WIRE_DELAY_SPEF) ne ""} {
        set spef [input_file WIRE_DELAY_SPEF]
        set parasitics "read from $spef"
    } else {
        set spef $work_dir/[file rootname [file tail $def_file]]_SS.spef
        source $::platform_dir/setRC.tcl
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef $spef
        set parasitics "extracted in this session with the kit's rules, $spef"
    }
    read_spef $spef
    progress "parasitics $parasitics"

    # Time the functional mode with the clock tree built
    set ::clock_tree_built 1
    read_sdc $::constraints_dir/sheave_ren_func.sdc
    set ::scene [sta::cmd_scene]
    set unannotated [dict create]
    foreach name [unannotated_drivers] { dict set unannotated $name 1 }

    # Measure each routed two-pin signal net in the distance range, driver pin to sink pin
    set rows {}
    set constant 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {![dict exists $net_lengths [$db_net getName]]} continue
        set drivers [sta::net_driver_pins $net]
        set loads [sta::net_load_pins $net]
        if {[llength $drivers] != 1 || [llength $loads] != 1} continue
        set driver [lindex $drivers 0]
        set load [lindex $loads 0]
        set driver_term [sta::sta_to_db_pin $driver]
        set load_term [sta::sta_to_db_pin $load]
        lassign [$driver_term getAvgXY] found driver_x driver_y
        lassign [$load_term getAvgXY] found load_x load_y
        set distance [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
        if {$distance < $min_distance || $distance > $max_distance} continue
        if {[sta::pin_sim_logic_value $driver] in {0 1}} { incr constant; continue }
        if {[dict exists $unannotated [get_full_name $driver]]} {
            check_fail - "net [get_full_name $net] has no parasitics"
        }
        set wire_delays [arc_delays $driver $load]
        if {![dict size $wire_delays]} { check_fail - "net [get_full_name $net] has no wire arc" }
        set delay [tcl::mathfunc::max {*}[dict values $wire_delays]]
        set elmore [expr {1e12 * max([sta::find_elmore $driver $load rise max], [sta::find_elmore $driver $load fall max])}]
        set wire_cap [expr {1e15 * [$net wire_capacitance $::scene max]}]
        set pin_cap [expr {1e15 * [$net pin_capacitance $::scene max]}]
        set lengths [dict get $net_lengths [$db_net getName]]
        set routed_length [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / double($dbu)}]
        set class [lindex [lsort -integer -stride 2 -index 1 -decreasing $lengths] 0]
        lappend rows [dict create distance $distance delay $delay elmore $elmore wire_cap $wire_cap pin_cap $pin_cap \
                          class $class routed $routed_length slew [get_property $load slew_max] \
                          driver [[$driver_term getInst] getMaster] sink [[$load_term getInst] getMaster] \
                          sink_pin [[$load_term getMTerm] getName]]
    }
    if {[llength $rows] < $min_nets} {
        check_fail - "[llength $rows] routed two-pin signal nets of $min_distance to $max_distance um in $def_file, fewer than the $min_nets a fit needs"
    }
    progress "[llength $rows] two-pin nets of $min_distance to $max_distance um measured, $constant constant ones left out"

    # Fit the wire delay against distance, over all nets and by the layer that carries most of each net
    set distances [field $rows distance]
    set delays [field $rows delay]
    set median_per_um [median [per_um $rows]]
    lassign [line_fit $distances $delays] slope intercept r2
    set detour [median [lmap row $rows { expr {[dict get $row routed] / [dict get $row distance]} }]]
    set elmore_ratio [median [lmap row $rows { expr {[dict get $row delay] / [dict get $row elmore]} }]]
    progress [format "wire delay median %.4f ps/um, line %.4f ps/um from %+.3f ps" $median_per_um $slope $intercept]

    set bin_lines {}
    foreach {low high} {2 5 5 10 10 20 20 40} {
        set bin [nets_between $rows $low $high]
        if {![llength $bin]} continue
        lappend bin_lines [format "  %5s  %6d  %9.3f  %12.4f" "$low-$high" [llength $bin] [median [field $bin delay]] [median [per_um $bin]]]
    }

    set class_lines {}
    set layer_order [lmap layer [[ord::get_db_tech] getLayers] { if {[$layer getType] ne "ROUTING"} continue; $layer getName }]
    foreach layer $layer_order {
        set class [nets_on $rows $layer]
        if {![llength $class]} continue
        if {[llength $class] < $min_class_nets} {
            lappend class_lines [format "  %-5s  %6d  %12.4f  too few nets for a line" $layer [llength $class] [median [per_um $class]]]
            continue
        }
        lassign [line_fit [field $class distance] [field $class delay]] class_slope class_intercept class_r2
        lappend class_lines [format "  %-5s  %6d  %12.4f  %11.4f  %+12.3f  %4.2f  %8.1f" $layer [llength $class] \
                                 [median [per_um $class]] $class_slope $class_intercept $class_r2 [median [field $class distance]]]
    }

    # Take the spare's wires from the nets within 20% of each reach
    # Each net's resistance is the one that gives its Elmore delay on a uniform line, so it carries the vias too.
    set model_lines {}
    foreach reach $spare_reaches {
        set near [nets_between $rows [expr {(1 - $window) * $reach}] [expr {(1 + $window) * $reach}]]
        if {[llength $near] < $min_class_nets} {
            check_fail - "[llength $near] nets within [expr {round(100 * $window)}]% of $reach um, fewer than $min_class_nets"
        }
        set resistances [lmap row $near {
            expr {[dict get $row elmore] / ([dict get $row wire_cap] / 2 + [dict get $row pin_cap])}
        }]
        dict set wire_model $reach [list [median $resistances] [median [field $near wire_cap]]]
        lappend model_lines [format "  %4d  %5d  %8.3f  %8.3f  %9.3f" $reach [llength $near] {*}[dict get $wire_model $reach] \
                                 [median [field $near delay]]]
    }

    # Choose the spare's driver, its input slew and its sink from the measured nets
    # The driver is the most common one-input cell that drives them, and the sink the input of median capacitance.
    set driver_counts [dict create]
    foreach row $rows {
        set master [dict get $row driver]
        if {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1} {
            dict incr driver_counts [$master getName]
        }
    }
    set source_name [lindex [lsort -integer -stride 2 -index 1 -decreasing [lsort -stride 2 -index 0 $driver_counts]] 0]
    set source_master [[ord::get_db] findMaster $source_name]
    set input_slew [median [field $rows slew]]
    set typical [lindex [lsort -real -index 0 [lmap row $rows { list [dict get $row pin_cap] $row }]] [expr {([llength $rows] - 1) / 2}]]
    lassign $typical sink_cap sink_row
    set sink_master [dict get $sink_row sink]
    set sink_pin [dict get $sink_row sink_pin]
    progress [format "spare driven by %s at %.1f ps, loading %s/%s of %.3f fF" $source_name $input_slew [$sink_master getName] $sink_pin $sink_cap]

    # Build a scratch chain for each gate, input and reach: driver, r um, spare gate, r um, sink
    # The chains live in memory only and share no net with the design. The timing graph is rebuilt after,
    # since it leaves cells added to a built graph untimed.
    set source_input [lindex [signal_pins $source_master INPUT] 0]
    set source_output [lindex [signal_pins $source_master OUTPUT] 0]
    set chains {}
    foreach gate $spare_gates {
        set master [[ord::get_db] findMaster ${gate}_ASAP7_75t_R]
        if {$master eq "NULL"} { check_fail - "no master ${gate}_ASAP7_75t_R in the kit" }
        set output [lindex [signal_pins $master OUTPUT] 0]
        foreach input [signal_pins $master INPUT] {
            foreach reach $spare_reaches {
                set name wire_delay_${gate}_${input}_$reach
                set source [odb::dbInst_create $block $source_master ${name}_source]
                set spare [odb::dbInst_create $block $master ${name}_gate]
                set sink [odb::dbInst_create $block $sink_master ${name}_sink]
                [$source findITerm $source_input] connect [odb::dbNet_create $block ${name}_start]
                set wire_in [odb::dbNet_create $block ${name}_in]
                set wire_out [odb::dbNet_create $block ${name}_out]
                [$source findITerm $source_output] connect $wire_in
                [$spare findITerm $input] connect $wire_in
                [$spare findITerm $output] connect $wire_out
                [$sink findITerm $sink_pin] connect $wire_out
                lappend chains [list $gate $input $output $reach $name]
            }
        }
    }
    sta::network_changed

    # Give the chains' wires their ladders
    set ladder_spef $work_dir/spare_wires.spef
    set channel [open $ladder_spef w]
    puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$block getName]\"\n*DATE \"[clock format $started]\""
    puts $channel "*VENDOR \"sheave_ren\"\n*PROGRAM \"wire_delay.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"SPARE WIRES\""
    puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    foreach chain $chains {
        lassign $chain gate input output reach name
        lassign [dict get $wire_model $reach] resistance capacitance
        write_ladder $channel ${name}_in ${name}_source:$source_output ${name}_gate:$input $resistance $capacitance
        write_ladder $channel ${name}_out ${name}_gate:$output ${name}_sink:$sink_pin $resistance $capacitance
    }
    close $channel
    read_spef $ladder_spef
    foreach chain $chains {
        set_assigned_transition $input_slew [get_pins [lindex $chain 4]_source/$source_input]
    }
    progress "timing [llength $chains] scratch chains with the wires in $ladder_spef"

    # Time each chain through the worse transition, and keep the gate's worst input
    set costs [dict create]
    foreach chain $chains {
        lassign $chain gate input output reach name
        set wire_in [arc_delays [get_pins ${name}_source/$source_output] [get_pins ${name}_gate/$input]]
        set cell [arc_delays [get_pins ${name}_gate/$input] [get_pins ${name}_gate/$output]]
        set wire_out [arc_delays [get_pins ${name}_gate/$output] [get_pins ${name}_sink/$sink_pin]]
        set worst {}
        dict for {key gate_delay} $cell {
            set in_edge [string index $key 0]
            set out_edge [string index $key 1]
            set in_delay [dict get $wire_in $in_edge$in_edge]
            set out_delay [dict get $wire_out $out_edge$out_edge]
            if {$in_delay <= 0 || $out_delay <= 0 || $gate_delay <= 0} { check_fail - "chain $name has no delay" }
            set total [expr {$in_delay + $gate_delay + $out_delay}]
            if {![llength $worst] || $total > [lindex $worst 4]} { set worst [list $input $in_delay $out_delay $gate_delay $total] }
        }
        if {![llength $worst]} { check_fail - "chain $name has no arc from $input to $output" }
        if {![dict exists $costs $reach $gate] || [lindex $worst 4] > [lindex [dict get $costs $reach $gate] 4]} {
            dict set costs $reach $gate $worst
        }
    }

    set cost_lines {}
    set totals {}
    foreach reach $spare_reaches {
        foreach gate $spare_gates {
            lassign [dict get $costs $reach $gate] input in_delay out_delay gate_delay total
            lappend totals $total
            lappend cost_lines [format "  %4d  %-8s %-5s  %7.2f  %8.2f  %8.2f  %7.2f  %7.2f" $reach $gate $input \
                                    $in_delay $out_delay [expr {$in_delay + $out_delay}] $gate_delay $total]
        }
    }

    # Write the report
    set output [open $report w]
    puts -nonewline $output [join [list \
        "Wire delay and spare-gate cost of sheave_ren at SS" \
        "" \
        "Layout           $def_file" \
        "Parasitics       $parasitics" \
        "Constraints      sheave_ren_func.sdc, clock tree built" \
        "Delays           late figures of the delay calculator, before the constraints' late derate of 1.05" \
        "" \
        "Wire delay of the routed two-pin signal nets, driver pin to sink pin, against the Manhattan distance between the pins" \
        [format "Nets             %d of %g to %g um, %d with a constant driver left out" [llength $rows] $min_distance $max_distance $constant] \
        [format "Median           %.4f ps/um" $median_per_um] \
        [format "Line fit         %.4f ps/um from %+.3f ps, R2 %.2f" $slope $intercept $r2] \
        [format "Routed length    %.2f times the distance, median" $detour] \
        [format "Wire delay       %.3f times the Elmore delay of the extracted network, median" $elmore_ratio] \
        "" \
        "The delay grows faster than the distance, so the line fit overstates short wires and the median understates long ones." \
        [format "  %5s  %6s  %9s  %12s" "um" nets "median ps" "median ps/um"] \
        {*}$bin_lines \
        "" \
        "By the layer that carries most of each net's wire" \
        [format "  %-5s  %6s  %12s  %11s  %12s  %4s  %8s" layer nets "median ps/um" "line ps/um" "intercept ps" R2 "median um"] \
        {*}$class_lines \
        "" \
        [format "Wires of the spare, from the nets within %d%% of each reach, each a uniform line" [expr {round(100 * $window)}]] \
        "The resistance gives each net's Elmore delay to its sink on a uniform line, so it includes the vias and the detour." \
        "The last column is the median wire delay of those nets, for comparison with the chains' wires below." \
        [format "  %4s  %5s  %8s  %8s  %9s" "r um" nets "R kohm" "C fF" "median ps"] \
        {*}$model_lines \
        "" \
        "Cost of an RVT spare gate with r um of wire in and r um out" \
        [format "Each gate is timed in a scratch chain: %s, with the median sink slew of %.1f ps at its input, drives r um" $source_name $input_slew] \
        [format "to the gate, which drives r um to %s/%s of %.3f fF, the median sink pin. Figures are for the" [$sink_master getName] $sink_pin $sink_cap] \
        "worse transition through the gate's slowest input. The driver's own delay and its change with the new load are left out." \
        [format "  %4s  %-8s %-5s  %7s  %8s  %8s  %7s  %7s" "r um" gate input "wire in" "wire out" "wires 2r" gate total] \
        {*}$cost_lines \
        "" \
        [format "Wall time        %d s" [expr {[clock seconds] - $started}]] \
        ""] \n]
    close $output
    progress "report in $report"

    check_pass [format "wire delay %.4f ps/um median, line %.4f ps/um over %d nets; spare gate with %d to %d um of wire each side costs %.1f to %.1f ps at SS" \
                    $median_per_um $slope [llength $rows] [lindex $spare_reaches 0] [lindex $spare_reaches end] \
                    [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals]]
}
