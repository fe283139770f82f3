# Broken copy of the placed design for the flow checks

source [file dirname [info script]]/../../../flow/setup.tcl
read_views
read_db $run_dir/placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] first second third fourth fifth
puts "breaking macros [$first getName], [$second getName], [$third getName], [$fourth getName], [$fifth getName]"

# Move a macro, keeping it fixed
proc move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Move one macro off its tracks by 7 nm
lassign [$first getLocation] x y
move $first $x [expr {$y + 7}]

# Lay a second macro over a third
lassign [$third getLocation] x y
move $second [expr {$x + 1000}] $y

# Push a fourth out of the core's west edge
lassign [$fourth getLocation] x y
move $fourth [expr {[$core xMin] - 540}] $y

# Let a fifth move
$fifth setPlacementStatus PLACED

# Take one cell off its supply
set cell [lindex [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? "" : $inst}
}] {}] 100]
set supply [$cell findITerm VDD]
$supply disconnect
puts "cell [$cell getName] has lost VDD"

# Leave a piece of VDD in the die's margin, joined to nothing
set island [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $island [$tech findLayer M3] 200 200 272 800 STRIPE

# Short a signal to a VDD strap on M5
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { set strap $box; break }
    }
    if {[info exists strap]} break
}
set short [odb::dbSWire_create [$block findNet dsp_credit] ROUTED]
set middle [expr {([$strap yMin] + [$strap yMax]) / 2}]
odb::dbSBox_create $short [$tech findLayer M5] [$strap xMin] $middle [expr {[$strap xMin] + 120}] [expr {$middle + 400}] NONE

# Tie one clock gate's enable high, so that it is constant in both modes
# High rather than low keeps its registers clocked, which leaves the other items' faults as they were.
set tie [lsearch -inline -not [lmap inst [$block getInsts] {
    expr {[string match TIEHI* [[$inst getMaster] getName]] ? $inst : ""}
}] {}]
set command_gate [$block findInst u_regport.u_bridge.u_command_gate.u_cell]
set enable [$command_gate findITerm ENA]
$enable disconnect
$enable connect [[$tie findITerm H] getNet]
puts "clock gate [$command_gate getName] takes its enable from [$tie getName]"

# Give another the reset port as enable, which shift alone holds high
set response_gate [$block findInst u_regport.u_bridge.u_response_gate.u_cell]
set enable [$response_gate findITerm ENA]
$enable disconnect
$enable connect [[$block findBTerm rst_n] getNet]
puts "clock gate [$response_gate getName] takes its enable from rst_n"

write_db $run_dir/flow_bad.odb
