# Utilization of the placed or final layout

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

run_check utilization {
    set def_file [input_file CHECK_DEF]
    set freeze 56.0
    set wiring_room 1.0
    read_layout $def_file

    # Sum cells, taps and macros
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[physical_only $master]} {
            continue
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }

    # Take the core from the rows
    set core [ord::get_db_core]
    set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
    if {$core_area <= 0.0} { check_fail - "the layout has no rows" }
    progress [format "core %.1f um x %.1f um, %.1f um2" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] $core_area]
    progress [format "standard cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area]

    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    # Bound the layout by the freeze figure and the wiring room kept for the crossbar
    # The outline was sized at RTL freeze, so a layout with fewer cells may fill less of it.
    set figure [format "%.2f%%" $utilization]
    set limit [expr {$freeze + $wiring_room}]
    progress [format "%s of the core, at most %.0f%%: %.0f%% at RTL freeze and %.0f point of wiring room" \
                  $figure $limit $freeze $wiring_room]
    if {$utilization > $limit} {
        check_fail $figure [format "over %.0f%%, the freeze figure of %.0f%% and %.0f point" $limit $freeze $wiring_room]
    }
    check_pass "$figure, freeze $freeze%"
}
