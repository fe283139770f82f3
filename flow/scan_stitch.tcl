# Scan chain stitching by location

source [file dirname [info script]]/setup.tcl
open_stage placed
set block [ord::get_db_block]

# Collect the scan flops of each clock with their centres
proc flop_places {clock} {
    set places {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} continue
        set box [$inst getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return $places
}
set core_flops [flop_places clk]
set register_flops [flop_places reg_clk]
report_figure core_scan_flops [llength $core_flops]
report_figure register_scan_flops [llength $register_flops]
if {[llength $core_flops] + [llength $register_flops] != [llength [scan_flop_cells]]} {
    error "some scan flops are on neither clock"
}

# Cut flops into columns of equal count, west to east, each ordered north or south
proc columns {places count} {
    set sorted [lsort -integer -index 0 $places]
    set total [llength $sorted]
    set result {}
    for {set column 0} {$column < $count} {incr column} {
        set first [expr {$column * $total / $count}]
        set last [expr {($column + 1) * $total / $count - 1}]
        set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend result [lmap place [lsort -integer $order -index 1 [lrange $sorted $first $last]] { lindex $place 2 }]
    }
    return $result
}

# Give each chain a column up from the south edge and the next one down, so both ends lie by the scan pins
set chains {}
set core_columns [columns $core_flops [expr {2 * $scan_core_chains}]]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend chains [concat [lindex $core_columns [expr {2 * $chain}]] [lindex $core_columns [expr {2 * $chain + 1}]]]
}
lappend chains [concat {*}[columns $register_flops 2]]

# Follow each synchroniser's first stage by its own second stage
# A chain must never end on a first stage, and a first stage that shifts into its own second
# stage keeps the synchroniser's two flops next to each other in every mode.
set moved 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    foreach first $order {
        if {![regexp {^(.*)\.first_stage(.*)$} [$first getName] -> prefix suffix]} continue
        set second [$block findInst $prefix.second_stage$suffix]
        set position [lsearch -exact $order $second]
        if {$position >= 0} {
            set order [lreplace $order $position $position]
        } else {
            # Take the second stage from the other chain that holds it
            set found 0
            for {set other 0} {$other < [llength $chains]} {incr other} {
                set other_order [lindex $chains $other]
                set other_position [lsearch -exact $other_order $second]
                if {$other == $chain || $other_position < 0} continue
                lset chains $other [lreplace $other_order $other_position $other_position]
                set found 1
            }
            if {!$found} { error "[$first getName] has no second stage on any chain" }
        }
        set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
        incr moved
    }
    lset chains $chain $order
}
report_figure synchronisers_paired $moved

# Take a port's net, making one if it has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Take a flop's output net, making one if it has none
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $output connect $net
    }
    return $net
}

# Remove buffers and ties that drive nothing any more
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTermCount] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} return
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch each chain from its scan input to its scan output, and write the chain file
# SDFH has only QN, so every flop stores the complement of the one before it.
set chain_file [open $run_dir/chains.txt w]
puts $chain_file "# Scan chains of $design, from scan_in to scan_out"
puts $chain_file "# chain CHAIN CLOCK LENGTH OUTPUT_INVERSION: scan_out\[CHAIN\] is scan_in\[CHAIN\] delayed by LENGTH shifts, inverted if OUTPUT_INVERSION is 1"
puts $chain_file "# flop CHAIN POSITION INVERSION NAME: the flop's state is the bit shifted in at scan_in\[CHAIN\], inverted if INVERSION is 1"
puts $chain_file "# NAME is the instance as in the netlist, without the escape of Verilog"
set longest 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set clock [expr {$chain == $scan_register_chain ? "reg_clk" : "clk"}]
    set length [llength $order]
    set longest [expr {max($longest, $length)}]
    puts $chain_file "chain $chain $clock $length [expr {$length % 2}]"

    set net [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { error "[$inst getName] is already on a chain" }
        $scan_input connect $net
        puts $chain_file "flop $chain $position [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
        set net [output_net $inst]
        incr position
    }

    # Drive the scan output from the chain's last flop in place of the RTL's tie
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL"} { error "scan_out\[$chain\] is driven by [[[$driver getInst] getMaster] getName], not a buffer" }
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $net
    remove_dead_drivers $tie_net
}
close $chain_file
report_figure scan_chains [llength $chains]
report_figure longest_chain $longest

# Buffer the scan inputs at their pins
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports "scan_in\[$chain\]"]] \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# Repair the new nets' slew and load, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Count the scan enable's tree of buffers and inverters
set tree_cells 0
set levels 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr tree_cells
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
}
report_figure scan_enable_tree_cells $tree_cells
report_figure scan_enable_tree_levels $levels
report_figure scan_enable_widest_fanout $widest

estimate_parasitics -placement
report_figure setup_wns_ps [format %.1f [worst_slack -max]]

save_stage stitched
