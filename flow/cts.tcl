# Clock trees and repair at both corners

source [file dirname [info script]]/setup.tcl
open_stage_scenes stitched
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAMs' clock pins off their nets before the tree is built
# The tree builder would give the macros a tree of their own, clocked well before the flops,
# so they join the register tree at its leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    dict set macro_clocks $inst [[$clock_pin getNet] getName]
    $clock_pin disconnect
}
report_figure macro_clock_pins [dict size $macro_clocks]

# Build both trees, the spares left out
# The builder keeps its cells clear of fixed cells, and the spare groups cost the clk tree a level
# (12 against 11 on the same placement), so they stand as placed cells while it runs. The builder
# then makes room for its cells by moving placed cells, so each spare goes back to its place and is
# fixed again, and the legalization below moves the tree's cells off the spares.
set spares {}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        lappend spares [list $inst {*}[$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus PLACED
    }
}
# Both the builder and its repair leave the data paths out of their choices. At this stage setup
# misses by about 300 ps before repair, and a tree that chases those paths spent hundreds of larger
# buffers in sub-trees that the placer's draw picked (run record Clock-tree power after the reset mend).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr -no_timing
set returned 0
foreach spare $spares {
    lassign $spare inst x y orient
    if {[$inst getLocation] ne [list $x $y]} { incr returned }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
report_figure spares_returned $returned

# Give the roots behind clock gates the smallest clock buffer
# The builder puts the root cell at the root of every sub-tree behind a gate as well. The gated
# sizing step below sizes up those whose edges then turn slow.
set gated_roots 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_root_buffer} continue
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers 0]]
    incr gated_roots
}
report_figure gated_roots_resized $gated_roots

# Find a net's driving instance
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}

# Find the leaf nets of a clock net's tree, ahead of any clock gate
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set buffers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV)} [$master getName]]} { lappend buffers [$iterm getInst] }
            }
            if {![llength $buffers]} {
                lappend leaves $net
                continue
            }
            foreach buffer $buffers { lappend next [[$buffer findITerm Y] getNet] }
        }
        set nets $next
    }
    return $leaves
}

# Give each SRAM a buffer of its own beside the nearest leaf buffer of its clock's tree
# An SRAM's clock pin loads 25 fF, as much as a whole leaf of flops, so sharing a leaf with
# flops slows that leaf's edges past the clock slew limit. The new buffer hangs on the same
# net as the nearest leaf buffer, so the SRAM is clocked at the depth of the flops.
set leaves_of {}
dict for {inst net_name} $macro_clocks {
    if {![dict exists $leaves_of $net_name]} {
        set leaves {}
        foreach leaf [tree_leaves [$block findNet $net_name]] {
            set inverted 0
            set net $leaf
            while {[$net getName] ne $net_name} {
                set driver [net_driver $net]
                if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
                set net [[$driver findITerm A] getNet]
            }
            if {$inverted} continue
            set box [[net_driver $leaf] getBBox]
            lappend leaves [list $leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        dict set leaves_of $net_name $leaves
    }
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest {}
    set best_distance inf
    foreach leaf [dict get $leaves_of $net_name] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $net
        }
    }
    if {$nearest eq ""} { error "no leaf of $net_name for [$inst getName]" }
    set parent [[[net_driver $nearest] findITerm A] getNet]
    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    report_figure macro_clock_$name "beside [[net_driver $nearest] getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# Legalize the SRAMs' buffers and even out the trees with them
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew -max_slew $clock_max_slew -no_timing

# Time port budgets from the built tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scene_slack

# Find the slowest edge at the loads of a net
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Find the next larger cell in a list of sizes
proc next_size {master sizes} {
    set index [lsearch -exact $sizes [$master getName]]
    if {$index < 0 || $index + 1 >= [llength $sizes]} { return "" }
    return [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
}

# Split a net's loads into groups that lie near each other
proc load_groups {loads limit} {
    set groups [lmap load $loads { lassign $load iterm x y; list [list $iterm] $x $y $x $y }]
    while {1} {
        set best {}
        set best_span inf
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] - ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
                lassign [lindex $groups $j] - bx0 by0 bx1 by1
                set span [expr {max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0)}]
                if {$span <= $limit && $span < $best_span} {
                    set best_span $span
                    set best [list $i $j]
                }
            }
        }
        if {![llength $best]} { return [lmap group $groups { lindex $group 0 }] }
        lassign $best i j
        lassign [lindex $groups $i] a ax0 ay0 ax1 ay1
        lassign [lindex $groups $j] b bx0 by0 bx1 by1
        set merged [list [concat $a $b] [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
    }
}

# Find an instance's centre
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give every group of a net's loads but the first a copy of its driver, placed beside it
proc split_net {net driver groups} {
    set block [ord::get_db_block]
    set input [[$driver findITerm A] getNet]
    lassign [inst_center $driver] x y
    set name [$driver getName]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        while {[$block findInst clkbuf_split_${index}_$name] ne "NULL"} { incr index }
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${index}_$name]
        set copy_net [odb::dbNet_create $block clknet_split_${index}_$name]
        $copy_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}

# Speed up the slow nets behind clock gates
# A gate's registers can lie over the whole die height, and a few nets behind gates kept edges
# near the clock-path slew limit at the slow corner after the tree repair.
# Each net slower than clock_gated_slew gets a larger driver, and one that is still slow at the
# largest clock buffer is split into near groups of loads, each driven by a copy of the buffer
# beside the original, so the subtree keeps its depth. Gates are sized the same way.
set clock_gated_slew 60
set clock_group_span 40
set group_span [expr {round($clock_group_span * $dbu)}]
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} { lappend gates $inst }
}
set sized 0
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    foreach gate $gates {
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                lappend loads [list $iterm {*}[inst_center $inst]]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
            }

            # Size the driver up step by step, then split
            set driver [net_driver $net]
            set sizes [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_sizes : $clock_buffers}]
            set slew [worst_load_slew $net]
            while {$slew > $clock_gated_slew && [set master [next_size [$driver getMaster] $sizes]] ne ""} {
                $driver swapMaster $master
                incr sized
                incr changed
                set slew [worst_load_slew $net]
            }
            if {$slew <= $clock_gated_slew || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
            set groups [load_groups $loads $group_span]
            if {[llength $groups] < 2} continue
            split_net $net $driver $groups
            report_figure gated_split_[$driver getName] "[format %.1f $slew] ps, [llength $groups] groups"
            incr split
            incr changed
        }
    }
    report_figure gated_pass_${pass}_changes $changed
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}
report_figure gated_cells_sized $sized
report_figure gated_nets_split $split
report_scene_slack

# Reorder the scan chains by clock-tree leaf
source [file dirname [info script]]/scan_restitch.tcl

# Find the registers that launch or capture at the ports of clk
proc port_registers {} {
    set inputs {dec_valid dec_lane_valid[*] dec_uop[*] dsp_credit cmt_* rdr_*}
    set outputs {dec_ready dsp_valid dsp_group[*] dsp_slot_valid[*] dsp_slot_kind[*] dsp_uop[*] dsp_dst_map[*] dsp_src_map[*]}
    for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
        lappend inputs "scan_in\[$chain\]"
        lappend outputs "scan_out\[$chain\]"
    }
    set paths [find_timing_paths -from [get_ports $inputs] -to [get_clocks clk] -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
    lappend paths {*}[find_timing_paths -from [get_clocks clk] -to [get_ports $outputs] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    set pins [dict create]
    foreach path $paths {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $pin is_port]} continue
            set cell [$pin instance]
            if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
            dict set pins [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
        }
    }
    return [dict values $pins]
}

# Delay the port registers that are clocked well before the others
# The specification bounds the spread of the port registers' clock at SS to 45 ps about their mean.
# The reset and clock-net changes left the output stage's registers, behind two clock gates, up to
# 41 ps early by placement estimate. A leaf that clocks early port registers gets a copy of its
# driver buffer, or a BUFx8 behind a gate, ahead of all its loads, since delaying only some of
# them would hasten the rest.
set port_skew_target 25
set delayed 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals {}
    foreach pin [port_registers] { lappend arrivals $pin [get_property $pin arrival_max_rise] }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    report_figure port_skew_pass_$pass [format "%d registers, mean %.1f ps, %.1f to %+.1f ps about it" \
        [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    set early {}
    dict for {pin arrival} $arrivals {
        if {$arrival < $mean - $port_skew_target} { lappend early [get_full_name [get_nets -of_objects $pin]] }
    }
    if {![llength $early]} break
    foreach net [lsort -unique $early] {
        set master [[net_driver [$block findNet $net]] getMaster]
        set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : [lindex $clock_buffers 1]}]
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets $net] \
                        -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        incr delayed
    }
    detailed_placement
    estimate_parasitics -placement
}
report_figure port_delay_buffers $delayed

# Hang the spare clock buffers before the repair, which then sees their loads
source [file dirname [info script]]/spare_clocks.tcl

# Repair setup, then hold with a margin, in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack and the trees
report_scene_slack
set reports $run_dir/reports
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt

# Join the buffers made here to the supplies
global_connect

save_stage cts
