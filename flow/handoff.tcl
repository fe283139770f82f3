# Hand-off views of the final layout, one corner a session

source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set model_sdc $::env(HANDOFF_MODEL_SDC)
file mkdir $out

# Read the final layout with this corner's libraries
read_views $corner
read_db $run_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract and write the parasitics of this corner
# A plain extraction reaches the timer only through read_spef, so the model is timed on the file written here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/sheave_ren_$corner.spef
read_spef $out/sheave_ren_$corner.spef

# Time the views without the port driver, which write_timing_model would count into every arc
set clock_tree_built 1
read_sdc $model_sdc

# Write the timing model of this corner
write_timing_model -library_name sheave_ren_$corner $out/sheave_ren_$corner.lib
report_figure handoff_$corner "[file tail $out]/sheave_ren_$corner.lib"

# Write the abstract and the netlist once
if {$corner ne "TT"} { exit }
write_verilog -remove_cells $filler_cells $out/sheave_ren.v
set abstract $out/sheave_ren_blocked.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Collect the M8 straps of each supply net as pin shapes
# The abstract blocks M8 and M9 over the whole block and gives the supplies only their M9 pins.
# M8 and M9 carry nothing but the supply straps, so they become pin shapes and the blockage stops at M7.
set supply_layers {M8 M9}
foreach net {VDD VSS} {
    set shapes($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend shapes($net) [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $shapes($net)]} { error "no M8 straps of $net" }
}

# Rewrite the abstract: M8 straps into the supply pins, M8 and M9 out of the blockage
set input [open $abstract]
set lines [split [read $input] \n]
close $input
set kept {}
set pin ""
set in_port 0
set in_obs 0
set skip 0
set obs_layers {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} { set pin [lindex $words 1] }
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} { set pin "" }
    if {$pin in {VDD VSS}} {
        if {[lindex $words 0] eq "PORT"} { set in_port 1 }
        if {$in_port && $words eq "END"} {
            lappend kept "      LAYER M8 ;" {*}$shapes($pin)
            set shapes($pin) {}
            set in_port 0
        }
    }
    if {$words eq "OBS"} { set in_obs 1 }
    if {$in_obs && $words eq "END"} { set in_obs 0 }
    if {$in_obs && [lindex $words 0] eq "LAYER"} {
        set skip [expr {[lindex $words 1] in $supply_layers}]
        if {!$skip} { lappend obs_layers [lindex $words 1] }
    }
    if {$in_obs && $skip} continue
    lappend kept $line
}
foreach net {VDD VSS} {
    if {[llength $shapes($net)]} { error "no pin $net in $abstract" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obs_layers} { error "the abstract does not block $layer" }
}
set output [open $out/sheave_ren.lef w]
puts -nonewline $output [join $kept \n]
close $output
file delete $abstract
report_figure handoff_abstract "[file tail $out]/sheave_ren.lef, blocked [join $obs_layers { }]"
