# Region boxes of the floorplan, for the congestion report by region

# Open the saved stage STAGE unless a stage script sources this file with its block open
if {![info exists block]} {
    source [file dirname [info script]]/setup.tcl
    read_views
    read_db $run_dir/$::env(STAGE).odb
    set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Split the width by the region widths, as the macro placement does
lassign $region_widths west_width middle_width east_width
set scale [expr {($core_x1 - $core_x0) / ($west_width + $middle_width + $east_width)}]
set middle_x0 [expr {$core_x0 + $scale * $west_width}]
set middle_x1 [expr {$middle_x0 + $scale * $middle_width}]
set middle_centre [expr {($middle_x0 + $middle_x1) / 2}]

# Collect the placed macros by kind
# The first eight snapshot macros form the west column and the rest the east one, wherever they stand.
set macro_boxes {}
set kinds {snapshot_west {} snapshot_east {} history {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    lappend macro_boxes [string map {\\ {}} [$inst getName]] $corners
    if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "macro [$inst getName] has no index" }
    if {$master eq "fakeram7_64x28"} {
        dict lappend kinds history $corners
    } elseif {$index < 8} {
        dict lappend kinds snapshot_west $corners
    } else {
        dict lappend kinds snapshot_east $corners
    }
}
dict for {kind boxes} $kinds {
    if {![llength $boxes]} { error "no $kind macros in the block" }
}

# Enclose a group of macros with their halo
proc enclose {boxes} {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    list [expr {$x0 - $::macro_halo}] [expr {$y0 - $::macro_halo}] [expr {$x1 + $::macro_halo}] [expr {$y1 + $::macro_halo}]
}

# Group macros that stand closer than a macro's height, and enclose each group
# A column spread with narrow gaps stays one box, and groups split far apart get a box each.
proc macro_groups {boxes} {
    set limit [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]
    set groups [lmap box $boxes { list $box }]
    set merged 1
    while {$merged} {
        set merged 0
        foreach i [lsearch -all $groups *] {
            lassign [enclose [lindex $groups $i]] ax0 ay0 ax1 ay1
            foreach j [lrange [lsearch -all $groups *] $i+1 end] {
                lassign [enclose [lindex $groups $j]] bx0 by0 bx1 by1
                if {max($ax0 - $bx1, $bx0 - $ax1, $ay0 - $by1, $by0 - $ay1) < $limit} {
                    lset groups $i [concat [lindex $groups $i] [lindex $groups $j]]
                    set groups [lreplace $groups $j $j]
                    set merged 1
                    break
                }
            }
            if {$merged} break
        }
    }
    return [lmap group $groups { enclose $group }]
}
set groups [dict map {kind boxes} $kinds { macro_groups $boxes }]
set snapshot_groups [concat [dict get $groups snapshot_west] [dict get $groups snapshot_east]]

# Bound the bands by the snapshot columns
# The macro stack fills the core height but for the edge margins, so the bands are what the columns
# leave. The north band runs from the columns' top halo edge to the core's north edge and holds the
# history columns, the south band from the core's south edge to the columns' bottom halo edge. Cells of
# the edge units that the placer puts beside the columns count in the west, middle or east region.
set north_y0 [tcl::mathfunc::max {*}[lmap box $snapshot_groups { lindex $box 3 }]]
set south_y1 [tcl::mathfunc::min {*}[lmap box $snapshot_groups { lindex $box 1 }]]
report_figure north_band_um [format %.2f [expr {$core_y1 - $north_y0}]]
report_figure south_band_um [format %.2f [expr {$south_y1 - $core_y0}]]

# Write the boxes in the order in which they claim a gcell
set regions {}
foreach kind {snapshot_west snapshot_east history} {
    foreach box [dict get $groups $kind] { lappend regions $kind $box }
}
lappend regions \
    north [list $core_x0 $north_y0 $core_x1 $core_y1] \
    south [list $core_x0 $core_y0 $core_x1 $south_y1] \
    west [list $core_x0 $core_y0 $middle_x0 $core_y1] \
    east [list $middle_x1 $core_y0 $core_x1 $core_y1] \
    middle [list $middle_x0 $core_y0 $middle_x1 $core_y1]
set handle [open $run_dir/reports/regions.txt w]
puts $handle "# Region boxes in um, x0 y0 x1 y1; a gcell belongs to the first region that holds its centre"
set die [$block getDieArea]
puts $handle "die [format {%.3f %.3f %.3f %.3f} {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]"
puts $handle "core [format {%.3f %.3f %.3f %.3f} $core_x0 $core_y0 $core_x1 $core_y1]"
foreach {name box} $regions {
    puts $handle "region $name [format {%.3f %.3f %.3f %.3f} {*}$box]"
}
foreach {name box} $macro_boxes {
    puts $handle "macro $name [format {%.3f %.3f %.3f %.3f} {*}$box]"
}
close $handle
