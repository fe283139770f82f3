# Port-register skew of clk at SS on one stage

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

set placed_stages {cts}
set routed_stages {global_route}
set extracted_stages {routed eco final}

# Find the clock pins of the flops that clk reaches on its rising edge
# The SRAMs hang on buffers of their own and are no sinks of the tree, so they stay out of the mean.
proc clock_flops {clock} {
    set pins [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

# Find the register clock pins at the end of a path from an input port or at the start of a path to an output port
# Paths under set_max_delay, the resets' bound, end at no port register.
proc port_register_pins {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $sources} continue; set port }]
    set names [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$path is_path_delay] || !([$path is_check] || [$path is_latch_check])} continue
        dict set names [get_full_name [[$path target_clk_path] pin]] 1
    }
    set outputs {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$path is_output_delay]} { lappend outputs [get_property $path endpoint] }
    }
    if {![llength $outputs]} { check_fail - "no output port has an output delay" }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {![get_property $pin is_port]} { dict set names [get_full_name $pin] 1 }
    }
    return [dict keys $names]
}

# Take a register's clock arrival midway between its early and its late arrival, in ps
# The constraints derate early and late clock paths by 5% each way, which cancels in the middle.
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Name the cell that drives a register's clock pin, and its master
proc leaf_driver {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set instance [$driver instance]
        return "[get_full_name $instance] ([get_property $instance ref_name])"
    }
    return "-"
}

# List the loaded nets that have no parasitics, leaving out those of tie cells
proc unannotated_loaded_nets {} {
    set nets {}
    foreach name [unannotated_drivers] {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set net [get_nets -quiet -of_objects [get_ports $name]]
        } else {
            if {![llength [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]]} continue
            set net [get_nets -quiet -of_objects $driver]
        }
        if {$net eq ""} continue
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads} { lappend nets [get_full_name $net] }
    }
    return $nets
}

# Write one row of the register tables
proc register_row {row mean} {
    lassign $row arrival name leaf
    format "%-48s %9.1f %+8.1f  %s" $name $arrival [expr {$arrival - $mean}] $leaf
}

run_check port_skew {
    set stage $::env(PORT_SKEW_STAGE)
    set report_dir $::env(PORT_SKEW_REPORT_DIR)
    set work_dir $::env(PORT_SKEW_WORK)
    if {$stage ni [concat $placed_stages $routed_stages $extracted_stages]} {
        check_fail - "stage $stage has no clock tree to measure, name one of [concat $placed_stages $routed_stages $extracted_stages]"
    }
    set database [input_file PORT_SKEW_DB]
    file mkdir $report_dir $work_dir
    set clock_tree_built 1

    # Read the stage with the slow libraries alone
    read_views SS
    read_db $database
    progress "$stage: read $database with the SS libraries"

    # Give the wires their values for the stage
    # Estimates take the kit's extraction rules after the wire values, so that they foretell the extracted figure.
    # On release 1.1 the wire values alone gave 22.3 ps at the clock-tree stage and 34.9 ps on global routes.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    if {$stage in $placed_stages} {
        estimate_parasitics -placement
        set parasitics "placement estimates by the kit's extraction rules"
    } elseif {$stage in $routed_stages} {
        estimate_parasitics -global_routing
        set parasitics "global-route estimates by the kit's extraction rules"
    } elseif {[info exists ::env(PORT_SKEW_SPEF)] && $::env(PORT_SKEW_SPEF) ne ""} {
        set spef [input_file PORT_SKEW_SPEF]
        read_spef $spef
        set parasitics "extracted, read from $spef"
    } else {
        set spef $work_dir/${stage}_SS.spef
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        set parasitics "extracted in this session with the kit's rules, $spef"
    }
    progress "$stage: parasitics are $parasitics"

    # Time the functional mode with the tree built
    read_sdc $constraints_dir/sheave_ren_func.sdc

    # Check that every loaded net has parasitics
    set unannotated [unannotated_loaded_nets]
    if {[llength $unannotated]} {
        check_fail - "$stage: [llength $unannotated] loaded nets without parasitics, such as [join [lrange $unannotated 0 2] {, }]"
    }
    progress "$stage: every loaded net has parasitics"

    # Find the port registers of clk and the arrival at every flop of clk
    set flops [clock_flops clk]
    if {![dict size $flops]} { check_fail - "$stage: no flop is clocked by clk" }
    set rows {}
    foreach name [lsort [port_register_pins]] {
        if {![dict exists $flops $name]} continue
        set pin [dict get $flops $name]
        lappend rows [list [clock_arrival $pin] [get_full_name [$pin instance]] [leaf_driver $pin]]
    }
    if {![llength $rows]} { check_fail - "$stage: no port register of clk found" }
    set arrivals [lmap pin [dict values $flops] { clock_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    progress "$stage: [llength $rows] port registers among [dict size $flops] flops of clk"

    # Measure the largest distance of a port register from the mean of all flops
    # The port budgets count from that mean, so it is the reference, not the port registers' own mean.
    set rows [lsort -real -index 0 $rows]
    set earliest [lindex $rows 0]
    set latest [lindex $rows end]
    set port_mean [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] / [llength $rows]}]
    set early [expr {[lindex $earliest 0] - $mean}]
    set late [expr {[lindex $latest 0] - $mean}]
    set worst [expr {-$early > $late ? $earliest : $latest}]
    set figure [expr {max(-$early, $late)}]
    set over 0
    foreach row $rows { if {abs([lindex $row 0] - $mean) > $port_skew_limit} { incr over } }

    # Write the report
    set report $report_dir/port_skew_$stage.txt
    set output [open $report w]
    puts $output "Port-register skew of clk at SS"
    puts $output ""
    puts $output "Stage            $stage, $database"
    puts $output "Parasitics       $parasitics"
    puts $output "Constraints      sheave_ren_func.sdc, clock tree built"
    puts $output "Arrival          rising edge at the clock pin, midway between early and late"
    puts $output ""
    puts $output [format "Port registers   %d of %d flops of clk" [llength $rows] [dict size $flops]]
    puts $output [format "Mean arrival     %.1f ps over all flops of clk, %.1f ps over the port registers" $mean $port_mean]
    puts $output [format "Earliest         %+.1f ps about the mean, %s" $early [lindex $earliest 1]]
    puts $output [format "Latest           %+.1f ps about the mean, %s" $late [lindex $latest 1]]
    puts $output [format "Port skew        %.2f ps, limit %g ps, %d registers over" $figure $port_skew_limit $over]
    foreach {title part} [list "Earliest port registers" [lrange $rows 0 4] "Latest port registers" [lreverse [lrange $rows end-4 end]]] {
        puts $output ""
        puts $output $title
        puts $output [format "%-48s %9s %8s  %s" register "arrival" "to mean" "leaf clock driver"]
        foreach row $part { puts $output [register_row $row $mean] }
    }
    close $output
    progress "$stage: report in $report"

    # Judge the figure against the limit
    set figure_text "[format %.2f $figure] ps at SS on $stage"
    set limit_text "the limit of [format %g $port_skew_limit] ps"
    set detail [format "%d of %d port registers over, farthest %s at %+.2f ps from the mean of %.2f ps" \
                    $over [llength $rows] [lindex $worst 1] [expr {[lindex $worst 0] - $mean}] $mean]
    if {$figure > $port_skew_limit} { check_fail "$figure_text," "over $limit_text: $detail" }
    check_pass "$figure_text, within $limit_text: $detail"
}
