# Spare clock buffers on the free-running trees

# Sourced by the clock-tree stage with the block open, once the trees are built
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/regions.tcl

# Collect the nets of a clock's tree down to its clock gates
proc free_running_nets {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV)} [$master getName]] || [string match $::spare_prefix* [[$iterm getInst] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $found
}

# Find where a net's driver stands, in microns
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    set box [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [$box getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Hang a buffer on the net whose driver stands nearest a point, on a net without one if there is such
set spare_clock_cells {}
set spare_clock_rows {}
set spare_clock_nets {}
proc hang_spare {clock nets x y} {
    set best ""
    set best_distance 1e9
    set free_nets [lmap net $nets { expr {$net in $::spare_clock_nets ? [continue] : $net} }]
    foreach net [expr {[llength $free_nets] ? $free_nets : $nets}] {
        lassign [driver_place $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_place [list $net_x $net_y]
        }
    }
    set index [llength [lsearch -all -glob [lmap inst $::spare_clock_cells { $inst getName }] "spare_clock_${clock}_*"]]
    set name [format "spare_clock_%s_%02d" $clock $index]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::spare_clock_buffer] $name]
    lassign $best_place net_x net_y
    $inst setLocation [expr {round($net_x * $::dbu)}] [expr {round(($net_y + 0.54) * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $best
    lappend ::spare_clock_nets $best
    lappend ::spare_clock_cells $inst
    lappend ::spare_clock_rows [list $name $clock [$best getName]]
}

# Put spares on clk in each half of every logic region that holds a free-running net
set clock_nets [free_running_nets clk]
report_figure free_running_nets_clk [llength $clock_nets]
foreach {name box} $regions {
    if {$name ni {west middle east north south}} continue
    lassign $box x0 y0 x1 y1
    set inside {}
    foreach net $clock_nets {
        lassign [driver_place $net] x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend inside $net }
    }
    if {![llength $inside]} continue
    set middle_x [expr {($x0 + $x1) / 2}]
    foreach share {0.25 0.75} {
        hang_spare clk $inside $middle_x [expr {$y0 + $share * ($y1 - $y0)}]
    }
}

# Put spares on reg_clk beside the register port's registers
set register_nets [free_running_nets reg_clk]
report_figure free_running_nets_reg_clk [llength $register_nets]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach net $register_nets {
    lassign [driver_place $net] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
for {set index 0} {$index < $spare_clock_register_count} {incr index} {
    hang_spare reg_clk [lrange $register_nets 1 end] [expr {$sum_x / $count}] [expr {$sum_y / $count + 3.0 * $index}]
}

# Legalize the buffers, then fix them
detailed_placement
set record [open $run_dir/reports/spare_clocks.txt w]
foreach inst $spare_clock_cells row $spare_clock_rows {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    lassign $row name clock net
    puts $record [format "cell %s %s %.3f %.3f %s %s %s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $clock $net]
}
close $record
report_figure spare_clock_buffers [llength $spare_clock_cells]
