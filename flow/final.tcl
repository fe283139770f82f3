# Final layout: fill, supplies, extracted timing, DEF and netlist

source [file dirname [info script]]/setup.tcl

# Time the built clock trees
set clock_tree_built 1
open_stage_scenes eco
set block [ord::get_db_block]
set reports $run_dir/reports

# Fill the rows and join every new cell to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $filler_cells $run_dir/final.v

# Time the extracted layout in both modes at both corners, with the reference registers picked on it
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_mode_constraints
report_scene_slack
report_clock_pin_slew
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_design_area > $reports/final_area.txt
