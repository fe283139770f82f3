# Parasitics of the final layout for the own checks

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

run_check extract {
    set def_file [input_file CHECK_DEF]
    set spef $::env(CHECK_SPEF)
    read_layout $def_file
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    progress "wrote $spef"
    check_pass [file tail $spef]
}
