# Kit, libraries and design for every layout stage

set design $::env(DESIGN)
set run_dir $::env(RUN)
set platform_dir $::env(PLATFORM_DIR)
set library_dir $platform_dir/lib/NLDM
set constraints_dir [file normalize [file dirname [info script]]/../constraints]
source [file dirname [info script]]/settings.tcl

# Standard cells of each corner, in all three thresholds, then the macros
set macro_masters {fakeram_32x46 fakeram7_64x28}
foreach corner {SS TT FF} {
    set libraries($corner) {}
    foreach vt {SLVT LVT RVT} {
        lappend libraries($corner) \
            $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters { lappend libraries($corner) $library_dir/$macro.lib }
}

# Technology, cells and macros
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro $macro_masters { lappend lef_files $platform_dir/lef/$macro.lef }

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Cells that no layout step may add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* ICG* SDFL*}

# Read the kit and one corner's libraries
proc read_views {{corner SS}} {
    foreach file $::lef_files { read_lef $file }
    foreach file $::libraries($corner) { read_liberty $file }
}

# Open a saved stage with its constraints and wire values
proc open_stage {stage {mode func}} {
    read_views
    read_db $::run_dir/$stage.odb
    read_sdc $::constraints_dir/sheave_ren_$mode.sdc
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_dont_use $::dont_use_cells
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::run_dir/$stage.odb
    write_def $::run_dir/$stage.def
}

# Print a figure for the log and the make output
proc report_figure {name value} {
    puts "report: $name $value"
}

# List the scan flops of the design, which leaves the spare flops out
proc scan_flop_cells {} {
    set cells {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
        if {![string match $::spare_prefix* [get_full_name $cell]]} { lappend cells $cell }
    }
    return $cells
}

# Read the kit with the slow and the fast libraries
proc read_scene_views {} {
    foreach file $::lef_files { read_lef $file }
    set files {}
    foreach file [concat $::libraries(SS) $::libraries(FF)] {
        if {$file ni $files} { lappend files $file }
    }
    foreach file $files { read_liberty $file }
}

# Open a saved stage timed in both modes at the slow and the fast corner
proc open_stage_scenes {stage} {
    read_scene_views
    read_db $::run_dir/$stage.odb
    read_mode_constraints
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::libraries(SS)
        define_scene ${mode}_fast -mode $mode -liberty $::libraries(FF)
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_dont_use $::dont_use_cells
}

# Read the constraints of both modes
proc read_mode_constraints {} {
    foreach mode {func shift} { read_sdc -mode $mode $::constraints_dir/sheave_ren_$mode.sdc }
}

# Print setup and hold slack of every scene
proc report_scene_slack {} {
    foreach scene [get_scenes] {
        set name [$scene name]
        report_figure setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $name]]
        report_figure hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $name]]
    }
}

# Print the slowest edge at a register clock pin, over the corners
proc report_clock_pin_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    report_figure clock_pin_slew_ps [format %.1f $worst]
}
