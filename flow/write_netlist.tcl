# Netlist of a saved stage, without the cells that have no function

source [file dirname [info script]]/setup.tcl
read_views
read_db $run_dir/$::env(STAGE).odb

# Leave out taps, fill and decaps, which have no Liberty view
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $run_dir/$::env(STAGE).v
