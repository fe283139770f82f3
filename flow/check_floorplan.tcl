# Floorplan and scan targets of a placed design

source [file dirname [info script]]/setup.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} { incr ::passed; puts "PASS  $name" } else { incr ::failed; puts "FAIL  $name: $detail" }
}
proc microns {value} { expr {double($value) / $::dbu} }
proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2.0} }
proc listed {dictionary key} { expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}} }

set die [$block getDieArea]
set core [$block getCoreArea]
set outline_width [microns [$core dx]]
set outline_height [microns [$core dy]]

# Core at the freeze outline, filled to the planned utilization, two wide by three tall
verdict outline [expr {abs($outline_width - $core_width) < 0.001 && abs($outline_height - $core_height) < 0.001}] \
    [format "core is %.3f by %.3f um, not %.3f by %.3f um" $outline_width $outline_height $core_width $core_height]
set sized [expr {$::env(CHECK_PLANNED_AREA) / ($outline_width * $outline_height)}]
verdict utilization [expr {abs($sized - $floorplan_utilization) < 0.01}] \
    [format "planned cells and macros fill %.1f%% of the core, not %.0f%%" [expr {100 * $sized}] [expr {100 * $floorplan_utilization}]]
verdict aspect [expr {abs($outline_height / $outline_width - $floorplan_aspect) < 0.02}] \
    [format "core is %.1f by %.1f um" $outline_width $outline_height]

# Macros: counts, halos, and pins facing the column across from them
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}
verdict snapshot_macros [expr {[llength [listed $macros fakeram_32x46]] == 16}] \
    "[llength [listed $macros fakeram_32x46]] snapshot macros"
set history_count [llength [listed $macros fakeram7_64x28]]
verdict history_macros [expr {$history_count >= 5 && $history_count <= 8}] "$history_count history macros"

set halo_faults {}
set orientation_faults {}
set keepouts {}
dict for {master insts} $macros {
    set centre 0.0
    foreach inst $insts { set centre [expr {$centre + [centre_x [$inst getBBox]]}] }
    set centre [expr {$centre / [llength $insts]}]
    foreach inst $insts {
        set halo [$inst getHalo]
        set box [$inst getBBox]
        if {$halo eq "NULL" || [microns [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]] < $macro_halo} {
            lappend halo_faults [$inst getName]
        } else {
            lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
        set wanted [expr {[centre_x $box] < $centre ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} { lappend orientation_faults "[$inst getName] is [$inst getOrient], not $wanted" }
    }
}
verdict macro_halos [expr {![llength $halo_faults]}] "no halo of $macro_halo um: [lrange $halo_faults 0 2]"
verdict macro_orientation [expr {![llength $orientation_faults]}] [join [lrange $orientation_faults 0 2] "; "]

# Nothing placed or rowed inside a halo
proc overlaps {box area} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach area $keepouts {
        if {[overlaps [$inst getBBox] $area]} { lappend intruders [$inst getName]; break }
    }
}
foreach row [$block getRows] {
    foreach area $keepouts {
        if {[overlaps [$row getBBox] $area]} { lappend intruders "row [$row getName]"; break }
    }
}
verdict keepouts [expr {![llength $intruders]}] "[llength $intruders] cells or rows in halos, such as [lindex $intruders 0]"

# Pins by edge, layer and lane order
proc pin_place {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc edge_of {x y} {
    set die $::die
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best west
    foreach {edge gap} $gaps { if {$gap < [dict get $gaps $best]} { set best $edge } }
    return $best
}
set sides {dec_ {west M4} dsp_ {east {M4 M6}} cmt_ {north M5} rdr_ {north M5} reg_ {south M5} scan_ {south M5} clk {south M5} rst_n {south M5}}
set side_faults {}
set top_layer_faults {}
set lane_centres {}
set max_level [[[ord::get_db] getTech] findLayer $max_routing_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend side_faults "$name has no pin"; continue }
    lassign [pin_place $bterm] layer x y
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > [$max_level getRoutingLevel]} { lappend top_layer_faults "$name on $layer" }
    foreach {prefix rule} $sides {
        if {[string match $prefix* $name] && ($prefix ni {clk rst_n} || $name eq $prefix)} {
            lassign $rule edge layers
            if {[edge_of $x $y] ne $edge || $layer ni $layers} { lappend side_faults "$name on [edge_of $x $y] $layer" }
            break
        }
    }
    if {[regexp {^(dec_uop|dsp_uop|cmt_preg)\[(\d+)\]$} $name -> bus bit]} {
        set lane [expr {$bit / ($bus eq "cmt_preg" ? 9 : 64)}]
        dict lappend lane_centres $bus,$lane [expr {$bus eq "cmt_preg" ? $x : $y}]
    }
}
verdict pin_sides [expr {![llength $side_faults]}] "[llength $side_faults] pins misplaced, such as [lrange $side_faults 0 2]"

set order_faults {}
foreach {bus falling} {dec_uop 1 dsp_uop 1 cmt_preg 0} {
    set previous ""
    for {set lane 0} {[dict exists $lane_centres $bus,$lane]} {incr lane} {
        set values [dict get $lane_centres $bus,$lane]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        if {$previous ne "" && ($falling ? $mean >= $previous : $mean <= $previous)} { lappend order_faults "$bus lane $lane" }
        set previous $mean
    }
}
verdict lane_order [expr {![llength $order_faults]}] "out of order: $order_faults"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_faults {}
foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { lappend clock_faults "$name (no pin)"; continue }
    lassign [pin_place $bterm] layer x y
    if {abs($x - $middle) > 0.1 * [$die dx]} { lappend clock_faults $name }
}
verdict clock_pins_central [expr {![llength $clock_faults]}] "far from the middle of the south edge: $clock_faults"

# Signals on M1 to M7 only; M8 and M9 carry the supplies
verdict routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
    "the flow routes signals on $min_routing_layer to $max_routing_layer"
verdict pin_layers [expr {![llength $top_layer_faults]}] "pins above $max_routing_layer: [lrange $top_layer_faults 0 2]"
set upper_signals {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$max_level getRoutingLevel]} { lappend upper_signals [$net getName] }
        }
    }
}
verdict supply_only_above_m7 [expr {![llength $upper_signals]}] "signal shapes above $max_routing_layer: [lrange $upper_signals 0 2]"

# Scan: every flop a scan flop, and whole chains once they are stitched
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $spare_prefix* [$inst getName]]} continue
    if {[string match SDFH* $master]} { lappend scan_flops $inst; continue }
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} { lappend plain_flops [$inst getName] }
}
verdict scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain ones such as [lindex $plain_flops 0]"

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
    puts "NOTE  scan_chains: not stitched yet, so no chain is counted"
} else {
    # Follow each chain from its scan_in through SI and QN, and through buffers and inverters
    proc next_stage {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list end [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [next_stage [$out getNet]] }
                }
            }
        }
        return {none {}}
    }
    set chains 0
    set chained 0
    set chain_faults {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set stage [next_stage [$bterm getNet]]
        set length 0
        while {[lindex $stage 0] eq "flop" && $length <= [llength $scan_flops]} {
            incr length
            set stage [next_stage [[[lindex $stage 1] findITerm QN] getNet]]
        }
        if {[lindex $stage 0] eq "end"} { incr chains; incr chained $length } else { lappend chain_faults [$bterm getName] }
    }
    verdict scan_chains [expr {$chains == 16 && $chained == [llength $scan_flops] && ![llength $chain_faults]}] \
        "$chains whole chains holding $chained of [llength $scan_flops] scan flops; broken at [lrange $chain_faults 0 2]"
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
