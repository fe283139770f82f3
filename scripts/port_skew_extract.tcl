# Parasitics of a routed stage for the port-register skew

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/own_check.tcl

run_check port_skew_extract {
    set def_file [input_file EXTRACT_DEF]
    set spef $::env(EXTRACT_SPEF)
    file mkdir [file dirname $spef]
    read_layout $def_file SS

    # Give the vias the kit's resistances
    # The kit's LEF has none, and the extraction would take the vias as shorts without them.
    source $::platform_dir/setRC.tcl

    # Extract with the kit's rules
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    progress "wrote $spef"
    check_pass [file tail $spef]
}
