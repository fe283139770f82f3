# Hand-off timing models against flat timing of the final layout, one corner a session

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

# Ports of each interface, the clock that times them, and the name in the table
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set interfaces [list \
    decode clk {dec_valid dec_lane_valid[*] dec_uop[*]} {dec_ready} "decode" \
    dispatch clk {dsp_credit} {dsp_valid dsp_group[*] dsp_slot_valid[*] dsp_slot_kind[*] dsp_uop[*] dsp_dst_map[*] dsp_src_map[*]} "dispatch" \
    reorder clk {cmt_* rdr_*} {} "commit, redirect" \
    register reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*] reg_err} "register port" \
    scan_core clk $core_scan_inputs $core_scan_outputs "scan, chains 0-14" \
    scan_register reg_clk {scan_in[15]} {scan_out[15]} "scan, chain 15"]
set quantity_names {setup "setup" hold "hold" late_output "clock to out, late" early_output "clock to out, early"}

# Find the paths of one quantity
proc quantity_paths {quantity ports clock} {
    set options {-group_path_count 20 -endpoint_path_count 1}
    switch $quantity {
        setup { find_timing_paths -from $ports -to [get_clocks $clock] -path_delay max {*}$options }
        hold { find_timing_paths -from $ports -to [get_clocks $clock] -path_delay min {*}$options }
        late_output { find_timing_paths -from [get_clocks $clock] -to $ports -path_delay max {*}$options }
        early_output { find_timing_paths -from [get_clocks $clock] -to $ports -path_delay min {*}$options }
    }
}

# Worst value of one quantity over some ports, in ps, and the port where it is found
# Each value is what a Liberty arc must give for the same slack: setup and hold against the clock
# edge at the block's clock port, and the clock-to-output time from that edge, launched at 0.
proc worst_value {quantity ports clock} {
    set worst ""
    set port ""
    foreach path [quantity_paths $quantity [get_ports $ports] $clock] {
        set data_delay [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival]}]
        switch $quantity {
            setup {
                if {![$path is_check]} continue
                set value [expr {$data_delay - [$path target_clk_delay] + [$path margin]}]
                set at [get_property $path startpoint]
            }
            hold {
                if {![$path is_check]} continue
                set value [expr {[$path target_clk_delay] + [$path margin] - $data_delay}]
                set at [get_property $path startpoint]
            }
            late_output - early_output {
                if {![$path is_output_delay]} continue
                set value [$path data_arrival_time]
                set at [get_property $path endpoint]
            }
        }
        set value [expr {1e12 * $value}]
        if {$worst eq "" || ($quantity eq "early_output" ? $value < $worst : $value > $worst)} {
            set worst $value
            set port [get_full_name $at]
        }
    }
    return [list $worst $port]
}

# Measure every quantity of every interface
proc measure_interfaces {} {
    set rows {}
    foreach {name clock inputs outputs label} $::interfaces {
        set quantities {}
        if {[llength $inputs]} { lappend quantities setup hold }
        if {[llength $outputs]} { lappend quantities late_output early_output }
        foreach quantity $quantities {
            set ports [expr {$quantity in {setup hold} ? $inputs : $outputs}]
            lassign [worst_value $quantity $ports $clock] value port
            lappend rows [list $name $quantity [expr {$value eq "" ? "-" : [format %.2f $value]}] [expr {$port eq "" ? "-" : $port}]]
        }
    }
    return $rows
}

# Write and read the rows of one view
proc write_rows {path rows} {
    set output [open $path w]
    foreach row $rows { puts $output $row }
    close $output
}

proc read_rows {path} {
    set input [open $path]
    set rows {}
    foreach line [split [string trim [read $input]] \n] {
        if {[catch {llength $line} count] || $count != 4} { check_fail - "$path: unparsed line: $line" }
        lappend rows $line
    }
    close $input
    return $rows
}

# Clock arrival at the flops of each interface and of each whole clock
# The arrivals are late ones, derates included, at the rising edge at time 0.
proc measure_clocks {corner} {
    set flops [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set instance [$pin instance]
        if {[get_property $instance ref_name] in $::macro_masters} continue
        dict set flops [get_full_name $instance] $pin
    }
    set lines {}
    foreach clock {clk reg_clk} {
        set late {}
        set early {}
        foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
            if {![dict exists $flops [get_full_name [$pin instance]]]} continue
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        if {![llength $late]} { check_fail - "$corner: no flop on $clock" }
        set mean($clock) [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        lappend lines [format "%s %s insertion at %d flops: earliest %.1f ps (early), latest %.1f ps, mean %.1f ps (late)" \
                           $corner $clock [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean($clock)]
    }
    foreach {name clock inputs outputs label} $::interfaces {
        set pins [dict create]
        set paths {}
        if {[llength $inputs]} {
            lappend paths {*}[find_timing_paths -from [get_ports $inputs] -to [get_clocks $clock] -path_delay max \
                                  -group_path_count 100000 -endpoint_path_count 1]
        }
        if {[llength $outputs]} {
            lappend paths {*}[find_timing_paths -from [get_clocks $clock] -to [get_ports $outputs] -path_delay max \
                                  -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
        }
        foreach path $paths {
            set ends [list [get_property $path startpoint] [get_property $path endpoint]]
            foreach pin $ends {
                if {[get_property $pin is_port]} continue
                set instance [get_full_name [$pin instance]]
                if {[dict exists $flops $instance]} { dict set pins $instance [dict get $flops $instance] }
            }
        }
        if {![dict size $pins]} { check_fail - "$corner: no port flop found for $label" }
        set late [lmap pin [dict values $pins] { get_property $pin arrival_max_rise }]
        set earliest [tcl::mathfunc::min {*}$late]
        set latest [tcl::mathfunc::max {*}$late]
        set off_mean [expr {max($latest - $mean($clock), $mean($clock) - $earliest)}]
        lappend lines [format "%s %s at %d port flops on %s: late arrival %.1f to %.1f ps, skew %.1f ps, at most %.1f ps from the mean" \
                           $corner $label [dict size $pins] $clock $earliest $latest [expr {$latest - $earliest}] $off_mean]
    }
    return $lines
}

# Write the wrapper netlist that holds the model as its one instance, with the block's ports
proc write_wrapper {netlist path} {
    set input [open $netlist]
    set declarations {}
    set names {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s+\()} $line]} {
            break
        }
    }
    close $input
    if {[llength $names] < 10} { check_fail - "$netlist: found only [llength $names] port declarations" }
    set output [open $path w]
    puts $output "module sheave_ren_model ([join $names {, }]);"
    puts $output [join $declarations \n]
    puts $output " sheave_ren u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $output "endmodule"
    close $output
}

run_check handoff_compare {
    set corner $::env(COMPARE_CORNER)
    set view $::env(COMPARE_VIEW)
    set sdc_file [input_file COMPARE_SDC]
    set work $::env(COMPARE_WORK)
    file mkdir $work
    set clock_tree_built 1

    if {$view eq "flat"} {
        # Time the final layout flat with the hand-off parasitics of this corner
        set db_file [input_file COMPARE_DB]
        set spef [input_file COMPARE_SPEF]
        read_views $corner
        read_db $db_file
        read_spef $spef
        read_sdc $sdc_file
        progress "$corner: flat, $db_file with $spef, [llength [unannotated_drivers]] drivers without parasitics"
        set rows [measure_interfaces]
        write_rows $work/flat_$corner.txt $rows
        progress "$corner: flat values in $work/flat_$corner.txt"

        # Measure the clock arrival at the flops
        set clock_lines [measure_clocks $corner]
        foreach line $clock_lines { progress "clock $line" }
        write_rows $work/clocks_$corner.txt $clock_lines
        check_pass "$corner flat"
    }

    # Time the model alone, in a wrapper with the block's ports, under the same constraints
    set model [input_file COMPARE_LIBERTY]
    set netlist [input_file COMPARE_NETLIST]
    set flat_rows [read_rows [input_file COMPARE_FLAT]]
    foreach file $::libraries($corner) { read_liberty $file }
    read_liberty $model
    write_wrapper $netlist $work/model_wrapper.v
    read_verilog $work/model_wrapper.v
    link_design sheave_ren_model
    read_sdc $sdc_file
    progress "$corner: model $model, ports from $netlist"
    set model_rows [measure_interfaces]

    # Compare each row, and fail where a difference cannot be computed
    set missing {}
    set table [list [format "%-6s %-18s %-20s %10s %10s %10s  %s" corner interface quantity Liberty flat difference "ports (Liberty, flat)"]]
    foreach model_row $model_rows {
        lassign $model_row name quantity model_value model_port
        set flat_row [lsearch -inline -index 0 -all $flat_rows $name]
        set flat_row [lsearch -inline -index 1 $flat_row $quantity]
        set label [lindex $::interfaces [expr {[lsearch -exact $::interfaces $name] + 4}]]
        set quantity_name [dict get $::quantity_names $quantity]
        if {$flat_row eq ""} {
            lappend missing "no flat row for $label $quantity_name"
            continue
        }
        lassign $flat_row - - flat_value flat_port
        if {![string is double -strict $model_value]} { lappend missing "no Liberty value for $label $quantity_name" }
        if {![string is double -strict $flat_value]} { lappend missing "no flat value for $label $quantity_name" }
        if {![string is double -strict $model_value] || ![string is double -strict $flat_value]} continue
        set difference [expr {round(10 * ($model_value - $flat_value)) / 10.0}]
        lappend table [format "%-6s %-18s %-20s %10.1f %10.1f %+10.1f  %s, %s" $corner $label $quantity_name \
                           $model_value $flat_value $difference $model_port $flat_port]
    }
    if {[llength $flat_rows] != [llength $model_rows]} {
        lappend missing "[llength $flat_rows] flat rows against [llength $model_rows] of the model"
    }
    write_rows $work/table_$corner.txt $table
    foreach line $table { progress $line }
    if {[llength $missing]} { check_fail - "$corner: [join $missing {; }]" }
    check_pass "$corner [expr {[llength $table] - 1}] rows"
}
