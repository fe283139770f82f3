# Share of SLVT cells in the placed or final layout

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

run_check slvt_share {
    set def_file [input_file CHECK_DEF]
    set limit 25.0
    read_layout $def_file

    # Count standard cells by threshold, fill, decap, taps and macros aside
    set block [ord::get_db_block]
    array set count {SL 0 L 0 R 0 SRAM 0}
    set total 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> threshold]} {
            lappend unknown [$master getName]
            continue
        }
        incr count($threshold)
        incr total
    }
    if {[llength $unknown] > 0} {
        check_fail - "[llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
    }
    if {$total == 0} { check_fail - "the layout has no standard cells" }
    progress "cells: $total, of which SLVT $count(SL), LVT $count(L), RVT $count(R), SRAM threshold $count(SRAM)"

    set share [expr {100.0 * $count(SL) / $total}]
    set figure [format "%.2f%%" $share]
    progress [format "SLVT share %s against at most %.0f%%" $figure $limit]
    if {$share > $limit} {
        check_fail $figure [format "over %.0f%%" $limit]
    }
    check_pass $figure
}
