# Timing repair on the routed layout

source [file dirname [info script]]/setup.tcl

# Time the built clock trees
set clock_tree_built 1
open_stage_scenes routed
set block [ord::get_db_block]
set reports $run_dir/reports
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

# Pick the port budgets' reference registers on extracted wires
# The constraints take the register nearest the mean clock arrival when they are read. Read on a
# layout without parasitics they took one 8 ps earlier than sign-off does, and the repair left a
# decode input 1.7 ps short of its budget at sign-off.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_mode_constraints

# Let repair see the scan enable's tree, which case analysis holds still in both modes
# Repair passes by nets that case analysis holds constant, and sizing for area had left parts
# of this tree too weak for the slew limit, which sign-off applies to every net.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}

# Repair setup, hold and limits on extracted wires, routing again after each round
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# Hold the scan enable again
read_mode_constraints

# Count what the router left
detailed_route -check_only -output_drc $reports/eco_check.rpt
set check [open $reports/eco_check.rpt]
report_figure router_violations [regexp -all {violation type} [read $check]]
close $check

# Slack on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scene_slack
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt

save_stage eco
