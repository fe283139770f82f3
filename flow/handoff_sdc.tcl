# Hand-off constraints of one mode at one corner, port delays as figures

source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
set sdc_file $constraints_dir/sheave_ren_$mode.sdc

# Read the final layout with this corner's libraries and parasitics
read_views $corner
read_db $run_dir/final.odb
read_spef $out/sheave_ren_$corner.spef

# Read the project's constraints, whose port budgets count from a reference register's clock pin
set clock_tree_built 1
read_sdc $sdc_file

# Find each reference pin's clock arrival at this corner
# A delay with -reference_pin adds the pin's late arrival to -max inputs and -min outputs' capture edge,
# and its early arrival to the other two, so each figure below takes the matching one.
set references {}
foreach name {core_arrival register_arrival} {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "$name holds no reference pin: $words" }
    set pin [lindex $words $at+1]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set references [get_full_name $pin] [list $late $early]
    puts [format "report: handoff_sdc_%s_%s %s %s late %.3f ps early %.3f ps" \
              $mode $corner [lindex $words 1] [get_full_name $pin] $late $early]
}

# Write the constraints as the timer holds them
set written $out/sheave_ren_${mode}_$corner.written.sdc
write_sdc $written
set input [open $written]
set lines [split [read $input] \n]
close $input
file delete $written

# Replace each reference pin by its arrival
set resolved 0
set kept {}
foreach line $lines {
    if {[string match "#*" $line]} continue
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
             $line -> direction delay before pin after]} {
        if {![dict exists $references $pin]} { error "unknown reference pin $pin" }
        lassign [dict get $references $pin] late early
        set side [expr {[string match "*-max*" $before] ? "max" : "min"}]
        switch $direction,$side {
            input,max { set figure [expr {$delay + $late}] }
            input,min { set figure [expr {$delay + $early}] }
            output,max { set figure [expr {$delay - $early}] }
            output,min { set figure [expr {$delay - $late}] }
        }
        set line [format "set_%s_delay %.4f %s %s" $direction $figure $before $after]
        incr resolved
    } elseif {[string match "*reference_pin*" $line]} {
        error "unparsed line: $line"
    }
    lappend kept $line
}
if {!$resolved} { error "no port delay with a reference pin in $sdc_file" }

# Write the hand-off file with its heading
set path $out/sheave_ren_${mode}_$corner.sdc
set output [open $path w]
puts $output "# Sheave-REN hand-off constraints, $mode mode, $corner corner"
puts $output "# Written by flow/handoff_sdc.tcl from constraints/sheave_ren_$mode.sdc on the final layout."
puts $output "# Times are in ps and capacitances in fF. Each port delay counts from the clock edge at the clock port"
puts $output "# and holds the clock tree's arrival at the reference register of the project's constraints:"
dict for {pin times} $references {
    puts $output [format "#   %s, %.3f ps late and %.3f ps early" $pin {*}$times]
}
puts $output [join $kept \n]
close $output
report_figure handoff_sdc_$mode "[file tail $path], $resolved port delays"
