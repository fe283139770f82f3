# Power and static IR drop of one bench run, for the hand-off

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl
source [file dirname [info script]]/supply_grid.tcl

# Read the figures that a load run wrote, as a dictionary
proc read_figures {path} {
    set figures [dict create]
    foreach line [split [string trim [read_text $path]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            check_fail - "$path: unparsed line: $line"
        }
        dict set figures {*}$line
    }
    foreach name {cells_mw srams_mw total_mw VDD_drop_mv VSS_drop_mv VDD_drop_pct VSS_drop_pct} {
        if {![dict exists $figures $name]} { check_fail - "$path: no figure $name" }
    }
    return $figures
}

# Sum up the loads: power, both ratios over full load, and the drop at the requirements' point
proc write_summary {loads report_dir} {
    set full [lindex $loads end]
    foreach load $loads { set figures($load) [read_figures $report_dir/${load}_figures.txt] }
    set full_cells [dict get $figures($full) cells_mw]
    set full_total [dict get $figures($full) total_mw]
    if {$full_cells <= 0.0 || $full_total <= 0.0} { check_fail - "no power at full load ($full)" }
    set lines [list \
        "Power and static IR drop of sheave_ren at TT, for chip integration" \
        "This is a hand-off report, not a sign-off check: it judges no limit." \
        "Figures marked * rest on the typical-only SRAM models and are estimates." \
        "" \
        [format "%-10s %12s %12s %12s %12s %12s %10s %10s" load "cells (mW)" "SRAMs (mW)*" "total (mW)*" \
             "cells/full" "total/full*" "VDD drop*" "VSS drop*"]]
    foreach load $loads {
        set row $figures($load)
        lappend lines [format "%-10s %12.3f %12.3f %12.3f %11.1f%% %11.1f%% %9.2f%% %9.2f%%" $load \
            [dict get $row cells_mw] [dict get $row srams_mw] [dict get $row total_mw] \
            [expr {100.0 * [dict get $row cells_mw] / $full_cells}] [expr {100.0 * [dict get $row total_mw] / $full_total}] \
            [dict get $row VDD_drop_pct] [dict get $row VSS_drop_pct]]
        progress [format "%s: cells %.3f mW, SRAMs %.3f mW, total %.3f mW, cells/full %.1f%%, total/full %.1f%%, VDD %.2f%%, VSS %.2f%%" \
            $load [dict get $row cells_mw] [dict get $row srams_mw] [dict get $row total_mw] \
            [expr {100.0 * [dict get $row cells_mw] / $full_cells}] [expr {100.0 * [dict get $row total_mw] / $full_total}] \
            [dict get $row VDD_drop_pct] [dict get $row VSS_drop_pct]]
    }

    # Scale the full-load drop to 1.25 times full-load power
    # The grid is resistive and each cell draws its power over the fixed supply, so static drop is linear in current.
    set scale 1.25
    lappend lines "" "At $scale times full-load power, the requirements' 3% point, scaled from the $full run:"
    set figure {}
    foreach net {VDD VSS} {
        set drop_mv [expr {$scale * [dict get $figures($full) ${net}_drop_mv]}]
        set drop_pct [expr {$scale * [dict get $figures($full) ${net}_drop_pct]}]
        lappend lines [format "  %s  %.2f mV, %.2f%% of the supply*" $net $drop_mv $drop_pct]
        progress [format "%s at %.2f times full-load power: %.2f mV, %.2f%%, scaled from %s since static drop is linear in current" \
                      $net $scale $drop_mv $drop_pct $full]
        lappend figure [format "%s=%.2f%%" $net $drop_pct]
    }
    lappend lines "Static drop is linear in current, so these are the $full drops times $scale." ""
    write_text $report_dir/summary.txt [join $lines \n]
    progress "summary in $report_dir/summary.txt"
    check_pass "summary at ${scale}x [join $figure ,]"
}

run_check ir_report {
    set run $::env(IR_RUN)
    set nets {VDD VSS}
    set supply 0.7
    if {$run eq "summary"} { write_summary $::env(IR_LOADS) $::env(IR_REPORTS) }

    # Read the feed points before the layout, so that a bad file fails early
    set sources [input_file IR_SOURCES]
    set points [read_feed_points $sources]
    foreach net $nets {
        if {![dict exists $points $net]} { check_fail - "$sources: no feed points for $net" }
        progress "$run: $net fed at [llength [dict get $points $net]] points from $sources"
    }

    set def_file [input_file IR_DEF]
    set spef [input_file IR_SPEF]
    set sdc_file [input_file IR_SDC]
    set activity [input_file IR_VCD]
    set report_dir $::env(IR_REPORTS)
    set work_dir $::env(IR_WORK)
    file mkdir $report_dir $work_dir

    # Time the SRAMs with the Liberty copies that carry no placeholder power
    set sram_libraries {}
    foreach macro $::macro_masters {
        set library $::run_dir/macros/$macro.lib
        if {![file isfile $library]} { check_fail - "missing $library" }
        lappend sram_libraries $library
    }
    foreach file $::lef_files { read_lef $file }
    foreach file $::libraries(TT) {
        if {[file rootname [file tail $file]] ni $::macro_masters} { read_liberty $file }
    }
    foreach file $sram_libraries { read_liberty $file }
    read_def $def_file
    read_sdc $sdc_file
    read_spef $spef
    progress "$run: read $def_file at TT, parasitics from $spef, [llength [unannotated_drivers]] drivers without"

    # Annotate the pins from the run's activity
    read_vcd -scope $::env(IR_SCOPE) $activity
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

    # Write the standard-cell power report
    sta::redirect_string_begin
    report_power -digits 6
    set table [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $table -> cell_watts]} {
        check_fail - "$run: no Total row in the power report"
    }

    # Give each SRAM its specified power, scaled by the share of time its enable is high
    set macro_mw [dict create fakeram_32x46 1.5 fakeram7_64x28 1.0]
    set macro_watts 0.0
    set macro_lines {}
    foreach macro $::macro_masters {
        set enabled 0.0
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $macro} { continue }
            set name [$inst getName]
            set enable [get_pins $name/ce_in]
            if {[llength $enable] != 1} { check_fail - "$run: no enable pin on $name" }
            lassign [get_property $enable activity] density duty origin
            if {$origin ne "vcd"} {
                check_fail - "$run: $name/ce_in has no activity from the VCD ($origin)"
            }
            set watts [expr {[dict get $macro_mw $macro] * 1e-3 * $duty}]
            set_pdnsim_inst_power -inst $name -power $watts
            set macro_watts [expr {$macro_watts + $watts}]
            set enabled [expr {$enabled + $duty}]
            incr count
        }
        if {$count == 0} { check_fail - "$run: no $macro in $def_file" }
        lappend macro_lines [format "  %-16s %5d  %7.1f mW  %11.1f%%  %7.3f mW" $macro $count [dict get $macro_mw $macro] \
                                 [expr {100.0 * $enabled / $count}] [expr {[dict get $macro_mw $macro] * $enabled}]]
    }
    set total_watts [expr {$cell_watts + $macro_watts}]
    set power_report $report_dir/${run}_power.txt
    write_text $power_report [join [list \
        "Power of sheave_ren, $run run, at TT ($supply V), for chip integration" \
        "This is a hand-off report, not a sign-off check: it judges no limit." \
        "" \
        "Activity:    $activity ([format %.1f $share]% of the pins)" \
        "Layout:      $def_file" \
        "Parasitics:  $spef" \
        "" \
        "Standard cells, from the activity (the SRAM rows stay empty here):" \
        $table \
        "SRAMs, at the specification's power when enabled every cycle, scaled by the share of time that ce_in is high." \
        "The SRAM figures and the total rest on the typical-only SRAM models and are estimates." \
        [format "  %-16s %5s  %10s  %12s  %10s" macro count "full power" "ce_in high" power] \
        {*}$macro_lines \
        "" \
        [format "Standard cells %9.3f mW" [expr {1e3 * $cell_watts}]] \
        [format "SRAMs          %9.3f mW, estimate" [expr {1e3 * $macro_watts}]] \
        [format "Total          %9.3f mW, estimate" [expr {1e3 * $total_watts}]] \
        ""] \n]
    progress [format "%s: power %.3f mW (standard cells %.3f, SRAMs %.3f), report in %s" \
                  $run [expr {1e3 * $total_watts}] [expr {1e3 * $cell_watts}] [expr {1e3 * $macro_watts}] $power_report]

    # Give M8 and M9 the resistance that sign-off uses, since the kit leaves them without
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 0.01
    set_layer_rc -layer M9 -resistance 0.01

    # Analyse each supply net from its feed points, at the TT libraries' nominal supply
    set figures {}
    set figure_lines [list [format "cells_mw %.4f" [expr {1e3 * $cell_watts}]] [format "srams_mw %.4f" [expr {1e3 * $macro_watts}]] \
                          [format "total_mw %.4f" [expr {1e3 * $total_watts}]]]
    set_pdnsim_net_voltage -net VDD -voltage $supply
    foreach net $nets {
        set level [expr {$net eq "VDD" ? $supply : 0.0}]
        set source_file $work_dir/${run}_$net.sources
        set voltage_file $work_dir/${run}_$net.voltage.csv
        set feeds [write_sources $net [dict get $points $net] $level $source_file]
        file delete $voltage_file
        tee -variable analysis -quiet [list analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file]
        if {![regexp {Total power\s*:\s*(\S+) W} $analysis -> grid_watts] || ![file isfile $voltage_file]} {
            check_fail - "$run: analyze_power_grid gave no result for $net: $analysis"
        }
        if {[regexp -line {^\[WARNING PSM-\d+\].*$} $analysis warning]} {
            check_fail - "$run: $net: $warning"
        }
        if {![regexp {#+ IR report #+\n(.*?)\n#+} $analysis -> summary]} {
            check_fail - "$run: no IR report block from analyze_power_grid for $net"
        }

        # Hold the grid's load to the power above
        if {abs($grid_watts - $total_watts) > 0.01 * $total_watts} {
            check_fail - [format "%s: %s carries %.3f mW, not the %.3f mW reported" $run $net [expr {1e3 * $grid_watts}] [expr {1e3 * $total_watts}]]
        }

        # Find the worst node
        lassign [worst_node $net $supply $voltage_file] worst worst_line nodes
        set drop_mv [expr {1e3 * $worst}]
        set drop_pct [expr {100.0 * $worst / $supply}]
        set where [worst_place $worst_line]
        write_text $report_dir/${run}_$net.txt [join [list \
            "Static IR drop of $net in sheave_ren, $run run, at TT, for chip integration" \
            "This is a hand-off report, not a sign-off check: it judges no limit." \
            "The drop counts the SRAM power, which rests on the typical-only SRAM models, so it is an estimate." \
            "" \
            "Supply:        $supply V at TT" \
            [format "Power:         %.3f mW (standard cells %.3f, SRAMs %.3f)" [expr {1e3 * $total_watts}] [expr {1e3 * $cell_watts}] [expr {1e3 * $macro_watts}]] \
            "Feed points:   $feeds from $sources, each into the nearest node of its M9 strap" \
            "Resistance:    kit values, M8 and M9 at 0.01 kohm/um" \
            "Terminals:     $nodes cell and SRAM supply terminals" \
            "" \
            [format "Worst drop:    %.2f mV, %.2f%% of %.1f V%s" $drop_mv $drop_pct $supply [expr {$net eq "VSS" ? ", as a rise above 0 V" : ""}]] \
            "At:            $where" \
            "Node voltages: $voltage_file" \
            "" \
            "The grid analysis reports:" \
            [string trim $summary] \
            ""] \n]
        progress [format "%s: %s worst drop %.2f mV, %.2f%% of %.1f V, at %s" $run $net $drop_mv $drop_pct $supply $where]
        lappend figures [format "%s=%.2f%%" $net $drop_pct]
        lappend figure_lines [format "%s_drop_mv %.4f" $net $drop_mv] [format "%s_drop_pct %.4f" $net $drop_pct]
    }
    write_text $report_dir/${run}_figures.txt "[join $figure_lines \n]\n"
    check_pass "$run [join $figures ,]"
}
