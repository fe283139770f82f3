# Power of one bench run's activity at the typical corner

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

run_check power_ratio {
    set run $::env(POWER_RUN)
    set def_file [input_file POWER_DEF]
    set sdc_file [input_file POWER_SDC]
    set activity [input_file POWER_VCD]
    set report $::env(POWER_REPORT)
    set least_annotated 95.0

    # Read the layout at the typical corner with its constraints and parasitics
    read_layout $def_file TT
    read_sdc $sdc_file
    if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
        read_spef [input_file POWER_SPEF]
        progress "$run: parasitics extracted, from $::env(POWER_SPEF), [llength [unannotated_drivers]] drivers without"
    } else {
        source $::platform_dir/setRC.tcl
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
        progress "$run: parasitics estimated from placement"
    }

    # Annotate the pins from the steady window's activity
    read_vcd -scope $::env(POWER_SCOPE) $activity
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        check_fail - "$run: unparsed activity annotation: $annotation"
    }
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    progress [format "%s: %d pins annotated, %d not, %.1f%%" $run $annotated $unannotated $share]
    if {$share < $least_annotated} {
        check_fail [format "%.1f%%" $share] "$run: fewer than $least_annotated% of the pins have activity"
    }

    # Write the power report for the ratio
    sta::redirect_string_begin
    report_power -digits 6
    set table [sta::redirect_string_end]
    set output [open $report w]
    puts $output $table
    close $output
    puts $table
    progress "$run: power report in $report"
    check_pass $run
}
