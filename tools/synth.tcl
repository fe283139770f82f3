# Synthesis of sheave_ren with gatesyn

set design $::env(DESIGN)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner's LVT and RVT cells, macros last
set libraries {}
foreach vt {LVT RVT} {
    lappend libraries \
        $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $library_dir/fakeram_32x46.lib $library_dir/fakeram7_64x28.lib
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$libraries

# Estimate wires from the kit's layers
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the RTL, with the revision wrapper a black box
# The wrapper is synthesized apart, so that no logic here depends on its tie cells' values and a
# netlist of another revision differs only in the bit nets' connections.
read_rtl -blackbox ren_revision -top $design -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# Keep every register of the RTL, storing its own value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks from register enables
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -max_bits $::env(CLOCK_GATE_BITS)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the inner stages and the hints that guide the equivalence check
# The clock gates inferred from enables need the hints as well as the stages.
file delete -force $::env(HINTS_DIR)
synthesize -stages $::env(HINTS_DIR)
write_hints $::env(HINTS_DIR)

# Write the netlist and reports
set reports $::env(REPORT_DIR)
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(NETLIST)

# List the fold loop: the map registers and every cell between them
set map_registers {}
foreach register [all_registers -cells] {
    if {[string match $::env(MAP_REGISTERS) [get_full_name $register]]} { lappend map_registers $register }
}
if {![llength $map_registers]} { error "no register matches $::env(MAP_REGISTERS)" }
set data_pins {}
foreach register $map_registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_name $pin] eq "D"} { lappend data_pins $pin }
    }
}
set after_map {}
foreach cell [get_fanout -from [get_pins -of_objects $map_registers -filter "direction == output"] -only_cells] {
    dict set after_map [get_full_name $cell] 1
}
set loop [lmap register $map_registers { get_full_name $register }]
foreach cell [get_fanin -to $data_pins -only_cells] {
    if {[get_property $cell is_macro]} continue
    if {[dict exists $after_map [get_full_name $cell]]} { lappend loop [get_full_name $cell] }
}
set out [open $::env(FOLD_LOOP_LIST) w]
puts $out [join [lsort -unique $loop] \n]
close $out
puts "fold loop: [llength $map_registers] map registers, [llength [lsort -unique $loop]] cells in all"
