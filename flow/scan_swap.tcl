# Scan flop swap: every functional flop becomes the kit's scan flop of the same size and threshold

source [file dirname [info script]]/setup.tcl
read_views
read_db $run_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by its SDFH twin under the same name; the twin also has only QN
# The scan input stays open until the chains are stitched after the first placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} { lappend kept "[$inst getName] ($name)" }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
report_figure scan_flops $swapped
report_figure other_flops [llength $kept]
foreach line $kept { puts "kept out of the chains: $line" }

# Give every clock gate the scan enable on its test input
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_input [$inst findITerm SE]
    set net [$test_input getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
    $test_input disconnect
    $test_input connect $scan_enable
    incr gates
}
report_figure gates_moved_to_scan_enable $gates

save_stage scan
