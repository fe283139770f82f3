# Hand-off views of the final layout, one corner a session

source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read the final layout with this corner's libraries
read_views $corner
read_db $run_dir/final.odb

# Time the views without the port driver, which write_timing_model would count into every arc
set clock_tree_built 1
read_sdc $out/sheave_ren_func_views.sdc
source $platform_dir/setRC.tcl

# Extract and write the parasitics of this corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/sheave_ren_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name sheave_ren_$corner $out/sheave_ren_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/sheave_ren.lef
    write_verilog -remove_cells $filler_cells $out/sheave_ren.v
}
report_figure handoff_$corner "[file tail $out]/sheave_ren_$corner.lib"
