# Netlist of a layout for the own checks' simulations

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

run_check write_netlist {
    set def_file [input_file CHECK_DEF]
    set netlist $::env(CHECK_NETLIST)
    read_layout $def_file

    # Leave out fill and decap, which have no function
    set physical {}
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            if {[$cell getType] eq "CORE_SPACER"} { lappend physical [$cell getName] }
        }
    }
    write_verilog -remove_cells $physical $netlist
    progress "wrote $netlist"
    check_pass [file tail $netlist]
}
