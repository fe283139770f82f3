# Detailed route

source [file dirname [info script]]/setup.tcl

# Time the built clock trees
set clock_tree_built 1
open_stage_scenes global_route
set block [ord::get_db_block]
set reports $run_dir/reports
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

# Route on the global routes' guides
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Count what is left
detailed_route -check_only -output_drc $reports/route_check.rpt
set check [open $reports/route_check.rpt]
report_figure router_violations [regexp -all {violation type} [read $check]]
close $check
report_figure antenna_violations [check_antennas -report_file $reports/antenna_routed.txt]

save_stage routed
