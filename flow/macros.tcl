# Macro placement from the data flow

# Regions west to east: IN and DEP, the rename core, OUT
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
lassign $region_widths west_width middle_width east_width
set scale [expr {($core_x1 - $core_x0) / ($west_width + $middle_width + $east_width)}]
set middle_x0 [expr {$core_x0 + $scale * $west_width}]
set middle_x1 [expr {$middle_x0 + $scale * $middle_width}]
report_figure middle_region_um [format "%.2f to %.2f" $middle_x0 $middle_x1]

# Find each kind of macro, in index order
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "macro [$inst getName] has no index" }
        lappend found [list $index $inst]
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# Snap to the site grid and the rows
proc snap {value origin step} {
    expr {$origin + $step * round(($value - $origin) / $step)}
}

# Place a column from its top edge downwards, with a halo round each macro
proc place_column {insts x top orientation gap} {
    set y $top
    foreach inst $insts {
        set master [$inst getMaster]
        set height [expr {double([$master getHeight]) / $::dbu}]
        set y [expr {$y - $height}]
        place_macro -macro_name [$inst getName] -orientation $orientation \
            -location [list [snap $x $::core_x0 $::site_width] [snap $y $::core_y0 $::row_height]]
        set halo [expr {round($::macro_halo * $::dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
        set y [expr {$y - $gap}]
    }
}

# Snapshot columns flank the map, pins facing it, so the west column is mirrored
set snapshots [macros_of fakeram_32x46]
if {[llength $snapshots] != 16} { error "expected 16 snapshot macros, found [llength $snapshots]" }
set snapshot_width [expr {double([[[lindex $snapshots 0] getMaster] getWidth]) / $dbu}]
set snapshot_height [expr {double([[[lindex $snapshots 0] getMaster] getHeight]) / $dbu}]

# History columns stand north of the map, pins facing each other across a channel to it
set histories [macros_of fakeram7_64x28]
set lanes [llength $histories]
if {$lanes < 5 || $lanes > 8} { error "expected 5 to 8 history macros, found $lanes" }
set history_width [expr {double([[[lindex $histories 0] getMaster] getWidth]) / $dbu}]
set history_height [expr {double([[[lindex $histories 0] getMaster] getHeight]) / $dbu}]
set west_count [expr {($lanes + 1) / 2}]
set history_column [expr {$west_count * $history_height + ($west_count - 1) * $macro_gap}]
set channel [expr {4 * $macro_halo}]

# Spread the west snapshot column over the height below the history columns. The gaps between
# its macros are channels for the lanes' wires from IN to the map, which could otherwise cross
# the column only on M6.
set edge_margin [expr {2 * $macro_halo}]
set snapshot_space [expr {$core_y1 - $core_y0 - 2 * $edge_margin - $history_column - $channel}]
set snapshot_gap [expr {max($macro_gap, ($snapshot_space - 8 * $snapshot_height) / 7)}]
set snapshot_column [expr {8 * $snapshot_height + 7 * $snapshot_gap}]
report_figure snapshot_gap_um [format %.2f $snapshot_gap]

# Stack both in the middle region, centred in the height
set stack_height [expr {$history_column + $channel + $snapshot_column}]
set stack_top [expr {$core_y0 + ($core_y1 - $core_y0 + $stack_height) / 2}]
set snapshot_top [expr {$stack_top - $history_column - $channel}]
place_column [lrange $snapshots 0 7] $middle_x0 $snapshot_top MY $snapshot_gap

# Split the east column into two abutted halves at the ends of the same span
# The map and its read ports lie across the lower middle of the core, and their wires to OUT
# overflowed the global route where they crossed the spread east column, so the halves leave
# the middle of the span clear.
set east_x [expr {$middle_x1 - $snapshot_width}]
set half_column [expr {4 * $snapshot_height + 3 * $macro_gap}]
place_column [lrange $snapshots 8 11] $east_x $snapshot_top R0 $macro_gap
place_column [lrange $snapshots 12 15] $east_x [expr {$snapshot_top - $snapshot_column + $half_column}] R0 $macro_gap

set middle_centre [expr {($middle_x0 + $middle_x1) / 2}]
place_column [lrange $histories 0 $west_count-1] [expr {$middle_centre - $channel / 2 - $history_width}] $stack_top MY $macro_gap
place_column [lrange $histories $west_count end] [expr {$middle_centre + $channel / 2}] $stack_top R0 $macro_gap
