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

# Build both trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr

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

# Find a net's driving instance
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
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
repair_clock_tree -max_skew $clock_max_skew -max_slew $clock_max_slew

# Time port budgets from the built tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scene_slack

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

save_stage cts
