# Floorplan: outline, macros, rows, taps and pins

source [file dirname [info script]]/setup.tcl
read_views
read_verilog $run_dir/synth.v
link_design $design
read_sdc $constraints_dir/sheave_ren_func.sdc

# Keep the scan bypass cells of the reset synchronisers
# Repair rebuilds logic placed by hand, which could give the port resets a path past the synchronisers again.
set bypass_cells {}
foreach pattern {*.u_bypass *.u_mode_inverter} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "no cell matches $pattern" }
    lappend bypass_cells {*}$cells
}
set_dont_touch $bypass_cells
report_figure reset_bypass_cells [llength $bypass_cells]

# Measure the synthesized cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Place the fixed core on whole sites and rows
foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "core $core_width x $core_height um is not a whole number of sites and rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

report_figure cell_area_um2 [format %.1f $cell_area]
report_figure macro_area_um2 [format %.1f $macro_area]
report_figure core_um [format "%.3f x %.3f" $core_width $core_height]
report_figure die_area_um2 [format %.1f [expr {$die_width * $die_height}]]
report_figure utilization_pct [format %.1f [expr {100.0 * ($cell_area * $floorplan_area_growth + $macro_area) / ($core_width * $core_height)}]]
set targets [open $run_dir/reports/floorplan_targets.txt w]
puts $targets "planned_area_um2 [format %.3f [expr {$cell_area * $floorplan_area_growth + $macro_area}]]"
close $targets

# Macros, rows beside them, taps and pins
source [file dirname [info script]]/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file dirname [info script]]/pins.tcl

save_stage floorplan
