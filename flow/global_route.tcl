# Global route with repair on its wires

source [file dirname [info script]]/setup.tcl

# Time the built clock trees
set clock_tree_built 1
open_stage_scenes cts
set block [ord::get_db_block]
set reports $run_dir/reports
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route; overflow stops the stage, with the congestion report written first
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair setup and hold on the routes' parasitics
estimate_parasitics -global_routing
report_scene_slack
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Antennas on the routes
report_figure antenna_violations [check_antennas -report_file $reports/antenna_global.txt]

# Slack on the routes
report_scene_slack
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt

save_stage global_route

# Region boxes for the congestion report by region
source [file dirname [info script]]/regions.tcl
