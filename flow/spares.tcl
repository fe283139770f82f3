# Spare groups, placed on the globally placed design and fixed

# Sourced by the placement stage with the block open
set dbu [$block getDbUnitsPerMicron]
set spare_dir $run_dir/spares
file mkdir $spare_dir
source [file dirname [info script]]/regions.tcl

# Write the rows, fixed cells and placed logic cells for the planner
set layout [open $spare_dir/layout.txt w]
set core [$block getCoreArea]
puts $layout [format "core %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $layout [format "row %.3f %.3f %.3f %s" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [$row getOrient]]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        puts $layout [format "fixed %s %.3f %.3f %.3f %.3f" [$inst getName] {*}$corners]
    } else {
        puts $layout [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {([lindex $corners 0] + [lindex $corners 2]) / 2}] [expr {([lindex $corners 1] + [lindex $corners 3]) / 2}]]
    }
}
# Write where the readers of each revision bit stand
set revision_cells {}
foreach inst [$block getInsts] {
    if {![regexp {u_revision\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} continue
    lappend revision_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    set readers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend readers [$iterm getInst] }
    }
    if {![llength $readers]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach reader $readers {
        lassign [$reader getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    puts $layout [format "revision %d %.3f %.3f" $bit [expr {$sum_x / [llength $readers] / $dbu}] [expr {$sum_y / [llength $readers] / $dbu}]]
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *_ASAP7_75t_R [$master getName]]} {
            puts $layout [format "width %s %.3f" [$master getName] [expr {double([$master getWidth]) / $dbu}]]
        }
    }
}
close $layout

# Plan the groups
puts [exec python3 [file dirname [info script]]/spare_plan.py --layout $spare_dir/layout.txt \
    --regions $run_dir/reports/regions.txt --fold-loop $run_dir/fold_loop.txt \
    --overflow [file dirname [info script]]/overflow_gcells_release_1_2.txt --reach $spare_reach \
    --control-units [join $spare_control_units ,] --control-share $spare_control_share --output $spare_dir/plan.txt]

# Place the revision tie pairs where the plan puts them, fixed with their nets
set plan [open $spare_dir/plan.txt]
set placed_pairs 0
while {[gets $plan line] >= 0} {
    lassign $line kind name master x y orient
    if {$kind ne "revision_cell"} continue
    foreach inst $revision_cells {
        if {[string map {\\ {}} [$inst getName]] ne $name} continue
        $inst setOrient [string map {N R0 FS MX} $orient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        incr placed_pairs
    }
}
close $plan
if {$placed_pairs != 16} { error "$placed_pairs of 16 revision tie cells placed" }
foreach inst $revision_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
}
report_figure revision_cells_placed $placed_pairs

# Make each group's cells and tie net, fixed where the plan puts them
set spare_cells {}
set tie_nets {}
set plan [open $spare_dir/plan.txt]
while {[gets $plan line] >= 0} {
    lassign $line kind name master x y orient
    if {$kind ne "cell"} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient [string map {N R0 FS MX} $orient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend spare_cells $inst
}
close $plan

# Tie every input of a group to its own tie cell
foreach inst $spare_cells {
    if {![regexp {^(spare_\d+)_tie$} [$inst getName] -> group]} continue
    set net [odb::dbNet_create $block ${group}_low]
    [$inst findITerm L] connect $net
    lappend tie_nets $net
}
foreach inst $spare_cells {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    set net [$block findNet ${group}_low]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
}
global_connect

# Hold the spares and their ties against every later stage
foreach inst $spare_cells {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
}
foreach net $tie_nets { $net setDoNotTouch 1 }
report_figure spare_groups [llength $tie_nets]
report_figure spare_cells [llength $spare_cells]

# Keep the plan as the record that later stages are checked against
file copy -force $spare_dir/plan.txt $run_dir/reports/spares.txt
