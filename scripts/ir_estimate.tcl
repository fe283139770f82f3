# Static IR drop estimate of a layout stage at full load

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl
source [file dirname [info script]]/supply_grid.tcl

# Read a number from a TOML section
proc toml_number {path section key} {
    set current ""
    foreach line [split [read_text $path] \n] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> current]} { continue }
        if {$current eq $section && [regexp {^([\w.]+)\s*=\s*(.*)$} $line -> name value] && $name eq $key} {
            if {![string is double -strict $value]} { check_fail - "$path: $key of \[$section\] is not a number: $value" }
            return $value
        }
    }
    check_fail - "$path: no $key in \[$section\]"
}

# Standard-cell power at a uniform activity
proc cell_watts {activity} {
    set_power_activity -global -activity $activity -duty 0.5
    sta::redirect_string_begin
    report_power -digits 6
    set table [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $table -> total]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $table -> macro]} {
        check_fail - "unparsed power report: $table"
    }
    return [expr {$total - $macro}]
}

run_check ir_estimate {
    set started [clock seconds]
    set stage $::env(IR_STAGE)
    set database [input_file IR_DB]
    set sources [input_file IR_SOURCES]
    set limits [input_file IR_LIMITS]
    set report_dir $::env(IR_REPORT_DIR)
    set cell_mw $::env(IR_CELL_POWER_MW)
    set nets {VDD VSS}
    if {![string is double -strict $cell_mw] || $cell_mw <= 0.0} { check_fail - "IR_CELL_POWER_MW is not a power in mW: $cell_mw" }
    file mkdir $report_dir

    # Read the specification's figures
    set limit_pct [toml_number $limits limits ir_drop_pct]
    foreach macro $::macro_masters {
        dict set macro_mw $macro [toml_number $limits power macro_mw.$macro]
        progress "$stage: $macro at [dict get $macro_mw $macro] mW from $limits"
    }
    progress "$stage: limit $limit_pct% at full load from $limits"

    # Read the feed points before the layout, so that a bad file fails early
    set points [read_feed_points $sources]
    foreach net $nets {
        if {![dict exists $points $net]} { check_fail - "$sources: no feed points for $net" }
        progress "$stage: $net fed at [llength [dict get $points $net]] points from $sources"
    }

    # Read the libraries' supply
    set supplies {}
    foreach file $::libraries(TT) {
        if {[file rootname [file tail $file]] in $::macro_masters} { continue }
        set input [open $file rb]
        if {[file extension $file] eq ".gz"} { zlib push gunzip $input }
        set head [read $input 20000]
        close $input
        if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> volts]} { check_fail - "no VDD voltage map in $file" }
        lappend supplies $volts
    }
    if {[llength [lsort -unique -real $supplies]] != 1} { check_fail - "the TT libraries map VDD to [lsort -unique -real $supplies] V" }
    set supply [lindex $supplies 0]

    # Read the stage at TT
    foreach file $::libraries(TT) { read_liberty $file }
    read_db $database
    read_sdc $::constraints_dir/sheave_ren_func.sdc
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
    progress "$stage: read $database at TT, supply $supply V"

    # Connect the cells added after the grid stage to the supplies, as the final stage does.
    # The analysis otherwise takes the macros' clock buffers as drawing no current.
    global_connect

    # Scale a uniform activity until the standard cells draw the set power.
    # Power is linear in the activity of the signal nets, and the clocks keep their own rate.
    # Two reports give the line, and a third confirms the point on it.
    set probe 0.1
    set idle_watts [cell_watts 0.0]
    set probe_watts [cell_watts $probe]
    set target_watts [expr {1e-3 * $cell_mw}]
    if {$target_watts <= $idle_watts || $probe_watts <= $idle_watts} {
        check_fail - [format "%s: the standard cells draw %.3f mW with quiet signals, more than the %.3f mW set" \
                          $stage [expr {1e3 * $idle_watts}] $cell_mw]
    }
    set activity [expr {$probe * ($target_watts - $idle_watts) / ($probe_watts - $idle_watts)}]
    set scaled_watts [cell_watts $activity]
    if {abs($scaled_watts - $target_watts) > 0.005 * $target_watts} {
        check_fail - [format "%s: activity %.4f gives %.3f mW, not %.3f mW" $stage $activity [expr {1e3 * $scaled_watts}] $cell_mw]
    }
    progress [format "%s: standard cells %.3f mW at activity %.4f a clock cycle, %.3f mW of it with quiet signals" \
                  $stage [expr {1e3 * $scaled_watts}] $activity [expr {1e3 * $idle_watts}]]

    # Set the SRAMs' power
    set macro_watts 0.0
    set macro_lines {}
    foreach macro $::macro_masters {
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $macro} { continue }
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $macro]}]
            incr count
        }
        if {$count == 0} { check_fail - "$stage: no $macro in $database" }
        set macro_watts [expr {$macro_watts + 1e-3 * $count * [dict get $macro_mw $macro]}]
        lappend macro_lines [format "  %-16s %5d  %5.2f mW  %7.3f mW" $macro $count [dict get $macro_mw $macro] [expr {$count * [dict get $macro_mw $macro]}]]
    }
    set total_watts [expr {$scaled_watts + $macro_watts}]

    # Give M8 and M9 the resistance that sign-off uses, since the kit leaves them without
    set_layer_rc -layer M8 -resistance 0.01
    set_layer_rc -layer M9 -resistance 0.01

    # Analyse each supply net
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set rows {}
    set figures {}
    set places {}
    set over {}
    foreach net $nets {
        set level [expr {$net eq "VDD" ? $supply : 0.0}]
        set source_file $report_dir/ir_estimate_${stage}_$net.sources
        set voltage_file $report_dir/ir_estimate_${stage}_$net.voltage.csv
        set feeds [write_sources $net [dict get $points $net] $level $source_file]
        file delete $voltage_file
        tee -variable analysis [list analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file]
        if {![regexp {Total power\s*:\s*(\S+) W} $analysis -> grid_watts] || ![file isfile $voltage_file]} {
            check_fail - "$stage: analyze_power_grid gave no result for $net: $analysis"
        }
        if {[regexp -line {^\[WARNING PSM-\d+\].*$} $analysis warning]} {
            check_fail - "$stage: $net: $warning"
        }

        # Check the grid's load
        if {abs($grid_watts - $total_watts) > 0.01 * $total_watts} {
            check_fail - [format "%s: %s carries %.3f mW, not the %.3f mW set" $stage $net [expr {1e3 * $grid_watts}] [expr {1e3 * $total_watts}]]
        }

        # Find the worst terminal
        lassign [worst_node $net $supply $voltage_file] worst fields nodes
        lassign $fields instance terminal layer x y
        set drop_pct [expr {100.0 * $worst / $supply}]
        lappend rows [format "  %-4s %9.2f  %7.2f%%  %6d  %8d  (%s, %s)  %s/%s on %s" $net [expr {1e3 * $worst}] $drop_pct \
                          $feeds $nodes $x $y $instance $terminal $layer]
        progress [format "%s: %s worst drop %.2f mV, %.2f%% of %s V, at %s" $stage $net [expr {1e3 * $worst}] $drop_pct $supply [worst_place $fields]]
        lappend figures [format "%s=%.2f%%" $net $drop_pct]
        lappend places [format "%s=%.2f%% at (%s, %s)" $net $drop_pct $x $y]
        if {$drop_pct > $limit_pct} { lappend over [format "%s at (%s, %s)" $net $x $y] }
    }

    # Write the report
    set report $report_dir/ir_estimate_$stage.txt
    write_text $report [join [list \
        "Static IR drop estimate of sheave_ren, stage $stage, at TT and full load" \
        "The standard cells draw a set power at a uniform activity, so the figures follow the placement, not the workload." \
        "" \
        "Layout:          $database" \
        "Supply:          $supply V, from the TT libraries' voltage maps" \
        [format "Standard cells:  %.3f mW at activity %.4f a clock cycle and duty 0.5, clocks at their own rate" [expr {1e3 * $scaled_watts}] $activity] \
        "Wires:           estimated from placement" \
        [format "SRAMs:           %.3f mW, the specification's power when enabled every cycle, from %s" [expr {1e3 * $macro_watts}] $limits] \
        [format "  %-16s %5s  %8s  %10s" macro count each power] \
        {*}$macro_lines \
        "Feed points:     $sources, each into the nearest node of its M9 strap" \
        "Resistance:      kit values, M8 and M9 at 0.01 kohm/um" \
        "Limit:           $limit_pct% of the supply at full load, from $limits" \
        "" \
        [format "  %-4s %9s  %8s  %6s  %8s  %s" net "drop (mV)" "drop" feeds terminals "worst terminal (um)"] \
        {*}$rows \
        "" \
        [format "Wall time:       %d s" [expr {[clock seconds] - $started}]] \
        ""] \n]
    progress "$stage: report in $report, [expr {[clock seconds] - $started}] s"

    if {[llength $over] > 0} {
        check_fail [join $figures ,] "$stage: over the $limit_pct% limit: [join $over {, }]"
    }
    check_pass "$stage [join $places {, }], limit $limit_pct%"
}
