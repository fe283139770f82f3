# Final layout with one port register clocked late behind a chain of buffers

source [file dirname [info script]]/../../../flow/setup.tcl
set clock_tree_built 1

# The earliest port register of release 1.1, 24.6 ps before the mean, which four more buffers put far after it
set register {u_output.dsp_slot_valid[2]$_SDFFE_PP0P_}
set chain_cell BUFx2_ASAP7_75t_R
set chain_length 4

# Read the final layout
read_views SS
read_db $::env(CASE_SOURCE_DB)
read_sdc $constraints_dir/sheave_ren_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]
puts "case: read $::env(CASE_SOURCE_DB)"

# Clear the fill and open the routes for edits
remove_fillers
global_route -start_incremental

# Put the chain ahead of the register's clock pin, beside the register
set inst [$block findInst $register]
if {$inst eq "NULL"} { error "no register $register" }
set box [$inst getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
for {set index 0} {$index < $chain_length} {incr index} {
    set buffer [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $register/CLK] -location $location \
                    -buffer_name clkbuf_late_$index -net_name clknet_late_$index]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
}
puts "case: $chain_length $chain_cell ahead of $register/CLK"

# Legalize, route the new nets and fill again
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 0
filler_placement $filler_cells
global_connect

# Save the case
write_db $::env(CASE_DB)
write_def [file rootname $::env(CASE_DB)].def
puts "case: wrote $::env(CASE_DB)"
