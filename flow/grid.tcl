# Power grid: rails, straps over rows and macros, and the bump layers

source [file dirname [info script]]/setup.tcl
read_views
read_db $run_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add a strap layer from a dictionary of its figures
proc add_straps {grid layer figures} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $figures width] -spacing [dict get $figures spacing] \
        -pitch [dict get $figures pitch] -offset [dict get $figures offset]
}

# Rails and the signal-layer straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7

# Bump layers, each net's straps passing under its own bumps
# The pitch divides twice the bump offset by an odd number, which puts a VSS strap under every
# VSS bump and a VDD strap under every VDD bump, 25 um to its east. Straps 2 um wide (the most
# that M8 allows) every 7.1 um spread the current of the far corners, 38 um from a VDD bump.
set top_pitch $top_strap_pitch
set top_spacing [expr {$top_pitch / 2 - $top_strap_width}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $top_strap_width -spacing $top_spacing \
        -pitch $top_pitch -offset [expr {$top_pitch / 4}] -starts_with GROUND
}

# Vias; the cut pitches above M6 keep the kit's via spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros take the M5 straps on their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every cell and macro must reach the grid
foreach net_name {VDD VSS} { check_power_grid -net $net_name }

# Bumps on the 50 um array, each net's offset by 25 um from the other's
proc strap_centres {net_name layer} {
    set centres {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    lsort -real -unique $centres
}
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set ground_columns [strap_centres VSS M9]
set power_columns [strap_centres VDD M9]
set origin_x [lindex $ground_columns 0]
set origin_y [expr {$bump_pad / 2}]
set sources [open $run_dir/power_sources.toml w]
puts $sources "# Feed points of the supply bumps on the M9 straps, in um"
puts $sources "\[power\]"
foreach net_name {VDD VSS} shift [list $bump_offset 0.0] columns [list $power_columns $ground_columns] {
    set points {}
    for {set x [expr {$origin_x + $shift}]} {$x < $die_x1} {set x [expr {$x + $bump_pitch}]} {
        set strap [lsearch -inline -real -sorted -bisect $columns [expr {$x + 0.01}]]
        if {$strap eq "" || abs($strap - $x) > 0.05} { error "no $net_name strap under the bump column at $x um" }
        for {set y [expr {$origin_y + $shift}]} {$y < $die_y1} {set y [expr {$y + $bump_pitch}]} {
            foreach dy [list [expr {-$bump_pad / 2}] 0.0 [expr {$bump_pad / 2}]] {
                set point_y [expr {$y + $dy}]
                if {$point_y > 0 && $point_y < $die_y1} { lappend points [format {["M9", %.3f, %.3f]} $strap $point_y] }
            }
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    report_figure ${net_name}_feed_points [llength $points]
}
close $sources

save_stage grid
