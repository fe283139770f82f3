# Scan chains reordered by clock-tree leaf

# Sourced by cts.tcl once both trees are built and timed. Each chain keeps its flops, its ends and
# its synchroniser pairs, and only the order changes, so that a shift path launches and captures on
# one leaf where it can. A path between leaves of different clock gates sees the derate of both
# gated subtrees, which clock reconvergence pessimism removal cannot take back, and needs hold buffers for it.

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Follow each chain from its scan input to its scan output
set scan_flops [scan_flop_cells]
set chains {}
for {set chain 0} {$chain <= $scan_register_chain} {incr chain} {
    set order {}
    set next [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1 && [$next getName] ne "scan_out\[$chain\]"} {
        if {[llength $order] > [llength $scan_flops]} { error "chain $chain loops" }
        lappend order $next
        set next [scan_loads [[$next findITerm QN] getNet]]
    }
    if {[llength $next] != 1} { error "chain $chain forks or stops after [llength $order] flops" }
    lappend chains $order
}
if {[llength [lsort -unique [concat {*}$chains]]] != [llength $scan_flops]} { error "the chains do not hold every scan flop once" }

# Find the clock gate, or else the clock port, above a leaf net
proc clock_gate {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
}

# Find each flop's leaf, clock gate and place in microns
set leaf_gate {}
foreach inst [concat {*}$chains] {
    set net [[$inst findITerm CLK] getNet]
    set flop_leaf($inst) $net
    if {![dict exists $leaf_gate $net]} { dict set leaf_gate $net [clock_gate $net] }
    set flop_gate($inst) [dict get $leaf_gate $net]
    set box [$inst getBBox]
    set flop_x($inst) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set flop_y($inst) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Take each flop's setup slack at its output, which a long scan wire would cut
foreach inst [concat {*}$chains] {
    set flop_slack($inst) [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == QN"] slack_max]
}

# Count a chain's shift paths that change leaf and that change clock gate, and their length in microns
proc crossings {order} {
    set leaves 0
    set gates 0
    set length 0.0
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        if {$::flop_leaf($launch) ne $::flop_leaf($capture)} { incr leaves }
        if {$::flop_gate($launch) ne $::flop_gate($capture)} { incr gates }
        set length [expr {$length + abs($::flop_x($launch) - $::flop_x($capture)) + abs($::flop_y($launch) - $::flop_y($capture))}]
    }
    return [list $leaves $gates [format %.0f $length]]
}

# Count the register-launched scan inputs under the hold margin and under zero, and the worst slack
proc scan_hold {} {
    set short 0
    set negative 0
    set worst inf
    foreach order $::chains {
        foreach inst [lrange $order 1 end] {
            set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"] slack_min]
            if {$slack < $::hold_margin} { incr short }
            if {$slack < 0} { incr negative }
            set worst [expr {min($worst, $slack)}]
        }
    }
    return "$short under $::hold_margin ps, $negative under 0 ps, worst [format %.1f $worst] ps"
}
report_figure scan_hold_before [scan_hold]
report_figure setup_tns_before_ps [format %.0f [total_negative_slack -max]]
set chains_before $chains

# Order items on a path between two points, nearest first, then reversing stretches while that pays
# An item lies at POINT_X and POINT_Y. A step between clock gates costs as much as this many microns
# of wire more, about what a hold buffer costs. A step to or from a flop whose output is within
# scan_critical_slack of failing setup counts its wire scan_critical_weight times over.
set scan_gate_penalty 20
set scan_critical_slack 20
set scan_critical_weight 4
proc step_cost {from to} {
    set cost [expr {(abs($::point_x($from) - $::point_x($to)) + abs($::point_y($from) - $::point_y($to))) \
        * max($::point_weight($from), $::point_weight($to))}]
    if {$::point_gate($from) ne $::point_gate($to)} { set cost [expr {$cost + $::scan_gate_penalty}] }
    return $cost
}
proc order_path {items start_x start_y end_x end_y} {
    foreach {end point_x point_y} [list start $start_x $start_y end $end_x $end_y] {
        set ::point_x($end) $point_x
        set ::point_y($end) $point_y
        set ::point_gate($end) {}
        set ::point_weight($end) 1
    }

    # Take the nearest item next
    set path {start}
    set left $items
    while {[llength $left]} {
        set best_cost inf
        set best 0
        set index 0
        foreach item $left {
            set cost [step_cost [lindex $path end] $item]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $index
            }
            incr index
        }
        lappend path [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    lappend path end

    # Reverse stretches that shorten the path
    set last [expr {[llength $path] - 2}]
    for {set pass 0} {$pass < 100} {incr pass} {
        set improved 0
        for {set first 1} {$first < $last} {incr first} {
            set before [lindex $path [expr {$first - 1}]]
            for {set final [expr {$first + 1}]} {$final <= $last} {incr final} {
                set head [lindex $path $first]
                set tail [lindex $path $final]
                set after [lindex $path [expr {$final + 1}]]
                set change [expr {[step_cost $before $tail] + [step_cost $head $after] \
                    - [step_cost $before $head] - [step_cost $tail $after]}]
                if {$change < -1e-3} {
                    set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $final]] \
                        [lrange $path [expr {$final + 1}] end]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return [lrange $path 1 end-1]
}

# Find a port's centre in microns
proc port_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Split flops into groups, each flop within reach of another of its group
proc near_groups {units reach} {
    set groups {}
    while {[llength $units]} {
        set group [list [lindex $units 0]]
        set units [lrange $units 1 end]
        for {set index 0} {$index < [llength $group]} {incr index} {
            set unit [lindex $group $index]
            set far {}
            foreach other $units {
                if {abs($::flop_x($unit) - $::flop_x($other)) + abs($::flop_y($unit) - $::flop_y($other)) <= $reach} {
                    lappend group $other
                } else {
                    lappend far $other
                }
            }
            set units $far
        }
        lappend groups $group
    }
    return $groups
}

# Order each chain by leaf, keeping each leaf's flops together where they lie near one another
# A leaf's flops on one chain can lie far apart, and a long scan wire on the output of a flop
# that nearly fails setup costs more than a step to another leaf. A synchroniser's first stage
# and its second stage move as one, placed at the first stage.
set scan_group_reach 8
set new_chains {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set units {}
    for {set position 0} {$position < [llength $order]} {incr position} {
        set inst [lindex $order $position]
        set unit_flops($inst) [list $inst]
        if {[regexp {^(.*)\.first_stage(.*)$} [$inst getName] -> prefix suffix]} {
            incr position
            set second [lindex $order $position]
            if {$second ne [$block findInst $prefix.second_stage$suffix]} { error "[$inst getName] does not shift into its second stage" }
            lappend unit_flops($inst) $second
        }
        lappend units $inst
        set point_x($inst) $flop_x($inst)
        set point_y($inst) $flop_y($inst)
        set point_gate($inst) $flop_gate($inst)
        set point_weight($inst) [expr {$flop_slack($inst) < $scan_critical_slack ? $scan_critical_weight : 1}]
    }

    # Split each leaf's flops on this chain into groups within scan_group_reach of one another,
    # and place each group at its centre
    set groups {}
    set leaf_units {}
    foreach unit $units { dict lappend leaf_units $flop_leaf($unit) $unit }
    dict for {net members} $leaf_units {
        set index 0
        foreach members [near_groups $members $scan_group_reach] {
            set group $net/$index
            incr index
            dict set groups $group $members
            set point_x($group) [expr {[tcl::mathop::+ {*}[lmap unit $members { set flop_x($unit) }]] / [llength $members]}]
            set point_y($group) [expr {[tcl::mathop::+ {*}[lmap unit $members { set flop_y($unit) }]] / [llength $members]}]
            set point_gate($group) [dict get $leaf_gate $net]
            set point_weight($group) 1
        }
    }

    # Order the groups from scan_in to scan_out, then the flops of each group towards the next group
    lassign [port_centre "scan_in\[$chain\]"] start_x start_y
    lassign [port_centre "scan_out\[$chain\]"] end_x end_y
    set group_order [order_path [dict keys $groups] $start_x $start_y $end_x $end_y]
    set new_order {}
    set from_x $start_x
    set from_y $start_y
    foreach group $group_order next [lrange $group_order 1 end] {
        if {$next eq ""} {
            lassign [list $end_x $end_y] to_x to_y
        } else {
            lassign [list $point_x($next) $point_y($next)] to_x to_y
        }
        foreach unit [order_path [dict get $groups $group] $from_x $from_y $to_x $to_y] {
            lappend new_order {*}$unit_flops($unit)
        }
        set from_x $flop_x([lindex $new_order end])
        set from_y $flop_y([lindex $new_order end])
    }
    if {[lsort $new_order] ne [lsort $order]} { error "chain $chain lost or gained flops in its new order" }
    lappend new_chains $new_order
}

# Take a flop's output net, making one if it has none
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $output connect $net
    }
    return $net
}

# Remove buffers and inverters that drive nothing any more
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTermCount] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} return
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Restitch each chain: its first flop on the old first flop's scan input net, each next flop on the
# output of the one before, and the scan output's buffer on the last
# SDFH has only QN, so every flop stores the complement of the one before it, as before.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set old_order [lindex $chains $chain]
    set order [lindex $new_chains $chain]
    set old_nets {}
    foreach inst $old_order {
        set scan_input [$inst findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
    }
    set net [lindex $old_nets 0]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set output_input [[$iterm getInst] findITerm A] }
    }
    lappend old_nets [$output_input getNet]
    $output_input disconnect
    $output_input connect $net
    foreach old_net [lrange $old_nets 1 end] { remove_dead_drivers $old_net }
}

# Check each chain again from its ports
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order {}
    set next [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1 && [$next getName] ne "scan_out\[$chain\]"} {
        if {[llength $order] > [llength [lindex $new_chains $chain]]} break
        lappend order $next
        set next [scan_loads [[$next findITerm QN] getNet]]
    }
    if {$order ne [lindex $new_chains $chain]} { error "chain $chain does not run in its new order" }
}
set chains $new_chains

# Write the chain file again, in the new order
set chain_file [open $run_dir/chains.txt w]
puts $chain_file "# Scan chains of $design, from scan_in to scan_out"
puts $chain_file "# chain CHAIN CLOCK LENGTH OUTPUT_INVERSION: scan_out\[CHAIN\] is scan_in\[CHAIN\] delayed by LENGTH shifts, inverted if OUTPUT_INVERSION is 1"
puts $chain_file "# flop CHAIN POSITION INVERSION NAME: the flop's state is the bit shifted in at scan_in\[CHAIN\], inverted if INVERSION is 1"
puts $chain_file "# NAME is the instance as in the netlist, without the escape of Verilog"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set clock [expr {$chain == $scan_register_chain ? "reg_clk" : "clk"}]
    puts $chain_file "chain $chain $clock [llength $order] [expr {[llength $order] % 2}]"
    set position 0
    foreach inst $order {
        puts $chain_file "flop $chain $position [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $chain_file

# Report each chain's leaf and gate changes and its scan wire, before and after
set totals {0 0 0 0 0 0}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set figures [concat [crossings [lindex $chains_before $chain]] [crossings [lindex $chains $chain]]]
    lassign $figures leaves_before gates_before length_before leaves_after gates_after length_after
    report_figure scan_chain_$chain "[llength [lindex $chains $chain]] flops, leaf changes $leaves_before to $leaves_after,\
        gate changes $gates_before to $gates_after, flop to flop $length_before to $length_after um"
    set totals [lmap total $totals figure $figures { expr {$total + $figure} }]
}
lassign $totals leaves_before gates_before length_before leaves_after gates_after length_after
report_figure scan_leaf_changes "$leaves_before to $leaves_after"
report_figure scan_gate_changes "$gates_before to $gates_after"
report_figure scan_flop_to_flop_um "$length_before to $length_after"
estimate_parasitics -placement
report_figure scan_hold_after [scan_hold]
report_figure setup_tns_after_ps [format %.0f [total_negative_slack -max]]
