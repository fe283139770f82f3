# Utilization of the placed or final layout

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

run_check utilization {
    set def_file [input_file CHECK_DEF]
    set target 56.0
    set tolerance 1.0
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
    set figure [format "%.2f%%" $utilization]
    progress [format "%s of the core, against %.0f%% at RTL freeze within %.0f point" $figure $target $tolerance]
    if {abs($utilization - $target) > $tolerance} {
        check_fail $figure [format "more than %.0f point from %.0f%%" $tolerance $target]
    }
    check_pass $figure
}
