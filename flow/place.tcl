# Placement at the real clock: global placement, repair, detailed placement

source [file dirname [info script]]/setup.tcl
open_stage grid
set block [ord::get_db_block]

# Buffer every port; the scan controls are constant in this mode, so they are buffered by hand
set_opt_config -keep_port_buffers 1
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Buffer the reset ports by hand too
# Their loads include the dont_touch bypass cells, which port buffering and insert_buffer leave
# alone, so the bypass cells lose their dont_touch while the buffers go in.
set bypass_cells [concat [get_cells *.u_bypass] [get_cells *.u_mode_inverter]]
unset_dont_touch $bypass_cells
foreach port {rst_n reg_rst_n} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_dont_touch $bypass_cells

# Timing-driven global placement
# Sizing keeps each cell's threshold until setup repair, so that the fold loop stays SLVT.
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Repair slew, load and fan-out, the scan enable's tree included
estimate_parasitics -placement
repair_design -case_ports

# Chain the reset bypasses' scan_mode pins through a buffer beside each synchroniser
# Case analysis holds scan_mode still in both modes, so repair never buffers its net, and the
# synchronisers lie up to 120 um apart: the net's edges reached 305 ps at SS. Each synchroniser
# gets a buffer beside it, fed from the one before, the nearest to the port buffer first. The
# bypass cells lose their dont_touch while the buffers go in, which insert_buffer refuses otherwise.
proc centre_um {cell} {
    set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set mode_buffer [lindex [get_cells scan_mode_buffer*] 0]
lassign [centre_um $mode_buffer] from_x from_y
set synchronisers {}
foreach bypass [get_cells *.u_bypass] {
    set prefix [string range [get_full_name $bypass] 0 end-[string length .u_bypass]]
    lassign [centre_um $bypass] x y
    lappend synchronisers [list $prefix $x $y [expr {abs($x - $from_x) + abs($y - $from_y)}]]
}
[$block findInst [get_full_name $mode_buffer]] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set mode_buffers [list $mode_buffer]
unset_dont_touch $bypass_cells
set remaining [lsort -real -index 3 $synchronisers]
while {[llength $remaining]} {
    lassign [lindex $remaining 0] prefix x y
    set pins {}
    foreach synchroniser $remaining {
        set name [lindex $synchroniser 0]
        lappend pins [get_pins $name.u_bypass/A1] [get_pins $name.u_mode_inverter/A]
    }
    lappend mode_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
        -location [list $x $y] -buffer_name scan_mode_sync -net_name scan_mode_sync]
    set remaining [lrange $remaining 1 end]
}
set_dont_touch [concat $bypass_cells $mode_buffers]
report_figure scan_mode_sync_buffers [expr {[llength $mode_buffers] - 1}]

# Place the spare groups among the globally placed cells
source [file dirname [info script]]/spares.tcl

# Repair setup, swapping thresholds by slack
set_opt_config -keep_sizing_vt 0
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack at the slow corner with ideal clocks
set reports $run_dir/reports
report_figure setup_wns_ps [format %.1f [worst_slack -max]]
report_figure setup_tns_ps [format %.1f [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_design_area > $reports/placed_area.txt

# List the 20 worst endpoints with the units at both ends
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return port }
    lindex [split $name ./] 0
}
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend rows [list [get_property $path slack] "[unit_of $start] -> [unit_of $end]" [get_full_name $end] [get_full_name $start]]
}
set worst [open $reports/placed_worst.txt w]
puts $worst [format "%-9s %-28s %-56s %s" slack_ps units endpoint startpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts $worst [format "%-9.1f %-28s %-56s %s" {*}$row]
}
close $worst

# Count cells by threshold
set thresholds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
    dict incr thresholds $vt
}
set total [tcl::mathop::+ {*}[dict values $thresholds]]
dict for {vt count} $thresholds {
    report_figure cells_$vt [format "%d (%.1f%%)" $count [expr {100.0 * $count / $total}]]
}

save_stage placed
