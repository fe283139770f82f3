# Pin placement by edge and lane order

set lanes $::env(LANES)
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set pin_margin [expr {2 * $core_margin}]

# Bits of a bus, most significant first, and of each lane's slice
proc bus_bits {base} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} { return [list $name] }
        if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> bit]} { lappend bits [list $bit $name] }
    }
    if {![llength $bits]} { error "no port $base" }
    lmap pair [lsort -integer -decreasing -index 0 $bits] { lindex $pair 1 }
}
proc lane_bits {base lane} {
    set bits [bus_bits $base]
    set width [expr {[llength $bits] / $::lanes}]
    set high [expr {[llength $bits] - 1 - $lane * $width}]
    lrange $bits [expr {$high - $width + 1}] $high
}

# Spread pins evenly along a stretch of an edge, cycling through the layers
proc spread_pins {names edge from to layers} {
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count)}]
    set position [expr {$from + $step / 2}]
    set layer_index 0
    foreach name $names {
        set layer [lindex $layers [expr {$layer_index % [llength $layers]}]]
        switch $edge {
            west { set location [list $::die_x0 $position] }
            east { set location [list $::die_x1 $position] }
            north { set location [list $position $::die_y1] }
            south { set location [list $position $::die_y0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr layer_index
    }
}

# Decode on the west edge, lane 0 at the top
set west_pins [concat [bus_bits dec_valid] [bus_bits dec_ready]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend west_pins {*}[lane_bits dec_lane_valid $lane] {*}[lane_bits dec_uop $lane]
}
spread_pins [lreverse $west_pins] west [expr {$die_y0 + $pin_margin}] [expr {$die_y1 - $pin_margin}] $pin_layers_west

# Dispatch on the east edge, in the same lane order
set east_pins [concat [bus_bits dsp_valid] [bus_bits dsp_credit] [bus_bits dsp_group]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach base {dsp_slot_valid dsp_slot_kind dsp_uop dsp_dst_map dsp_src_map} {
        lappend east_pins {*}[lane_bits $base $lane]
    }
}
spread_pins [lreverse $east_pins] east [expr {$die_y0 + $pin_margin}] [expr {$die_y1 - $pin_margin}] $pin_layers_east

# Commit lanes on the north edge, west to east, with the redirect in the middle
set north_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        foreach base {rdr_valid rdr_flush rdr_group rdr_lane} { lappend north_pins {*}[bus_bits $base] }
    }
    foreach base {cmt_valid cmt_write cmt_allocate cmt_group_end cmt_arch cmt_preg cmt_offset} {
        lappend north_pins {*}[lane_bits $base $lane]
    }
}
spread_pins $north_pins north [expr {$die_x0 + $pin_margin}] [expr {$die_x1 - $pin_margin}] $pin_layers_north

# Register port west of the middle of the south edge, scan east of it, clock and reset between
set middle [expr {($die_x0 + $die_x1) / 2}]
set register_pins {}
foreach base {reg_clk reg_rst_n reg_req reg_ack reg_write reg_err reg_addr reg_wdata reg_rdata} {
    lappend register_pins {*}[bus_bits $base]
}
set scan_pins [concat [bus_bits scan_en] [bus_bits scan_mode]]
foreach input [lreverse [bus_bits scan_in]] output [lreverse [bus_bits scan_out]] {
    lappend scan_pins $input $output
}
spread_pins $register_pins south [expr {$die_x0 + $pin_margin}] [expr {$middle - 2}] $pin_layers_south
spread_pins {clk rst_n} south [expr {$middle - 1}] [expr {$middle + 1}] $pin_layers_south
spread_pins $scan_pins south [expr {$middle + 2}] [expr {$die_x1 - $pin_margin}] $pin_layers_south

# Every port must have found its place
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
