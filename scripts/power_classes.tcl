# Standard-cell power of one bench run by cell class, at the typical corner

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

set classes {clock_tree clock_gate register hold_buffer repair_inverter repair_buffer port_buffer scan_enable_tree other_logic
             spare_group spare_clock_buffer revision_tie revision_read}

# Read the class of each instance that cell_classes.py wrote
proc read_instance_classes {path} {
    set input [open $path]
    set header [gets $input]
    if {$header ne "instance,master,class"} { check_fail - "$path: unexpected header: $header" }
    set classes [dict create]
    while {[gets $input line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 3} { check_fail - "$path: unparsed line: $line" }
        dict set classes [lindex $fields 0] [lindex $fields 2]
    }
    close $input
    return $classes
}

# Read a table that a load run wrote
proc read_table {path} {
    set input [open $path]
    gets $input
    set rows [dict create]
    while {[gets $input line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
            check_fail - "$path: unparsed line: $line"
        }
        dict set rows [lindex $fields 0] [lrange $fields 1 end]
    }
    close $input
    return $rows
}

# Put the loads' totals side by side
proc write_summary {loads report_dir} {
    set lines [list "Standard-cell power of sheave_ren by cell class at TT, mW" "" \
                   [format "%-18s %8s %12s %12s %12s" class cells {*}$loads]]
    foreach load $loads { set table($load) [read_table $report_dir/$load.csv] }
    foreach class [concat $::classes macro_outputs all] {
        set row [format "%-18s %8s" $class [lindex [dict get $table([lindex $loads 0]) $class] 0]]
        foreach load $loads { append row [format " %12.3f" [lindex [dict get $table($load) $class] end]] }
        lappend lines $row
    }
    set output [open $report_dir/summary.txt w]
    puts $output [join $lines \n]
    close $output
    puts [join $lines \n]
    progress "summary in $report_dir/summary.txt"
    check_pass "summary of [join $loads {, }]"
}

run_check power_classes {
    set run $::env(CLASS_RUN)
    set report_dir $::env(CLASS_REPORTS)
    if {$run eq "summary"} { write_summary $::env(CLASS_LOADS) $report_dir }
    set instance_file [input_file CLASS_INSTANCES]
    set def_file [input_file CLASS_DEF]
    set spef [input_file CLASS_SPEF]
    set sdc_file [input_file CLASS_SDC]
    set activity [input_file CLASS_VCD]
    file mkdir $report_dir

    # Read the layout as the hand-off IR report does, with the SRAMs' Liberty copies that carry no power
    set instance_classes [read_instance_classes $instance_file]
    progress "$run: [dict size $instance_classes] instances with classes from $instance_file"
    foreach file $::lef_files { read_lef $file }
    foreach file $::libraries(TT) {
        if {[file rootname [file tail $file]] ni $::macro_masters} { read_liberty $file }
    }
    foreach file $::env(CLASS_MACRO_LIBS) {
        if {![file isfile $file]} { check_fail - "missing $file" }
        read_liberty $file
    }
    read_def $def_file
    read_sdc $sdc_file
    read_spef $spef
    progress "$run: read $def_file at TT, parasitics from $spef, [llength [unannotated_drivers]] drivers without"

    # Annotate the pins from the run's activity
    read_vcd -scope $::env(CLASS_SCOPE) $activity
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        check_fail - "$run: unparsed activity annotation: $annotation"
    }
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    progress [format "%s: %d pins annotated from %s, %d not, %.1f%%" $run $annotated $activity $unannotated $share]
    if {$share < 95.0} {
        check_fail [format "%.1f%%" $share] "$run: fewer than 95% of the pins have activity, is $activity of this design?"
    }

    # Take the design's groups as report_power gives them, in watts
    set scene [sta::cmd_scene]
    set design [sta::design_power $scene]
    if {[llength $design] != 24} { check_fail - "$run: design_power gave [llength $design] values, not 24" }
    foreach group {Total Sequential Combinational Clock Macro Pad} start {0 4 8 12 16 20} {
        set group_watts($group) [lrange $design $start [expr {$start + 3}]]
    }

    # Keep report_power's own table for the check and the report
    sta::redirect_string_begin
    report_power -digits 6
    set table [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $table -> table_watts]} {
        check_fail - "$run: no Total row in the power report"
    }

    # Add up each instance's power in its class
    # Switching power belongs to the instance that drives the net, so the SRAMs carry that of their read data.
    set start [clock seconds]
    foreach class [concat $classes macro_outputs physical] {
        set sums($class) {0.0 0.0 0.0 0.0}
        set counts($class) 0
    }
    set seen 0
    foreach inst [get_cells *] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set master [get_property $inst ref_name]
        if {[dict exists $instance_classes $name]} {
            set class [dict get $instance_classes $name]
            incr seen
        } elseif {[string match FILLER* $master]} {
            set class physical
        } else {
            check_fail - "$run: $name ($master) has no class in $instance_file"
        }
        if {$class eq "macro"} { set class macro_outputs }
        if {$class in {tap fill decap}} { set class physical }
        if {![info exists sums($class)]} { check_fail - "$run: $name has the unknown class $class" }
        set power [sta::instance_power $inst $scene]
        set sums($class) [lmap sum $sums($class) value $power { expr {$sum + $value} }]
        incr counts($class)
    }
    progress "$run: [llength [get_cells *]] instances summed in [expr {[clock seconds] - $start}] s"
    if {$seen != [dict size $instance_classes]} {
        check_fail - "$run: the layout holds $seen of the [dict size $instance_classes] instances in $instance_file"
    }
    if {[lindex $sums(physical) end] != 0.0} { check_fail - "$run: taps or fill draw power" }

    # Hold the classes to the report: the standard-cell classes to its cell groups, and with the SRAMs to its total
    # The tool adds up its groups in single precision, so they differ from each other and from these sums by
    # about 0.1 uW; the tables round to 1 uW, so half of that is the tolerance.
    set cell_watts [expr {[lindex $group_watts(Sequential) end] + [lindex $group_watts(Combinational) end] + [lindex $group_watts(Clock) end]}]
    set class_watts 0.0
    foreach class $classes { set class_watts [expr {$class_watts + [lindex $sums($class) end]}] }
    set all_watts [expr {$class_watts + [lindex $sums(macro_outputs) end]}]
    set report_watts [lindex $group_watts(Total) end]
    set tolerance 0.5e-6
    progress [format "%s: classes %.6f mW, report_power's cell groups %.6f mW" $run [expr {1e3 * $class_watts}] [expr {1e3 * $cell_watts}]]
    progress [format "%s: classes and the SRAMs' outputs %.6f mW, report_power's total %.6f mW (%s W as printed)" \
                  $run [expr {1e3 * $all_watts}] [expr {1e3 * $report_watts}] $table_watts]
    progress [format "%s: the SRAMs' group %.6f mW, their outputs' switching %.6f mW, pads %.6f mW" $run \
                  [expr {1e3 * [lindex $group_watts(Macro) end]}] [expr {1e3 * [lindex $sums(macro_outputs) end]}] [expr {1e3 * [lindex $group_watts(Pad) end]}]]
    foreach {sum reference name} [list $class_watts $cell_watts "the cell groups" $all_watts $report_watts "the total" \
                                      $all_watts $table_watts "the printed total"] {
        if {abs($sum - $reference) > $tolerance} {
            check_fail [format "%.3fmW" [expr {1e3 * $all_watts}]] [format "%s: the classes miss %s by %.4f mW" $run $name [expr {1e3 * ($sum - $reference)}]]
        }
    }

    # Write the table and its machine-readable copy
    set lines [list "Standard-cell power of sheave_ren by cell class, $run run, at TT" \
                   "Activity: $activity ([format %.1f $share]% of the pins)" "Parasitics: $spef" "" \
                   [format "%-18s %8s %12s %12s %12s %12s %7s" class cells "internal mW" "switching mW" "leakage mW" "total mW" share]]
    set csv [list "class,cells,internal_mw,switching_mw,leakage_mw,total_mw"]
    foreach class [concat $classes macro_outputs all] {
        if {$class eq "all"} {
            set values $group_watts(Total)
            set count [expr {[tcl::mathop::+ {*}[lmap name $classes { set counts($name) }]] + $counts(macro_outputs)}]
        } else {
            set values $sums($class)
            set count $counts($class)
        }
        set milliwatts [lmap value $values { expr {1e3 * $value} }]
        lappend lines [format "%-18s %8d %12.3f %12.3f %12.3f %12.3f %6.1f%%" $class $count {*}$milliwatts \
                           [expr {100.0 * [lindex $values end] / max(1e-12, $report_watts)}]]
        lappend csv [format "%s,%d,%.6f,%.6f,%.6f,%.6f" $class $count {*}$milliwatts]
    }
    lappend lines "" "macro_outputs is the switching power of the nets that the SRAMs drive; their Liberty copies carry no power."
    foreach {path text} [list $report_dir/$run.txt [join $lines \n] $report_dir/$run.csv [join $csv \n]] {
        set output [open $path w]
        puts $output $text
        close $output
    }
    puts [join $lines \n]
    progress "$run: table in $report_dir/$run.txt"
    check_pass [format "%s %.3f mW, classes add up to the power report" $run [expr {1e3 * $report_watts}]]
}
