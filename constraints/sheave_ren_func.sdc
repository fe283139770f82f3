# Sheave-REN constraints, functional mode

set core_period 900.9
set register_period 5000.0

# Scan is idle in functional mode, so the shift path and the reset bypass carry no traffic.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] sheave_ren_common.sdc]

# Decode link
set decode_inputs [get_ports {dec_valid dec_lane_valid[*] dec_uop[*]}]
set_input_delay {*}$core_arrival -max 405 $decode_inputs
set_input_delay {*}$core_arrival -min 0 $decode_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports dec_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports dec_ready]

# Dispatch link
set dispatch_outputs [get_ports {dsp_valid dsp_group[*] dsp_slot_valid[*] dsp_slot_kind[*] dsp_uop[*] dsp_dst_map[*] dsp_src_map[*]}]
set_output_delay {*}$core_arrival -max 450 $dispatch_outputs
set_output_delay {*}$core_arrival -min 0 $dispatch_outputs
set_input_delay {*}$core_arrival -max 450 [get_ports dsp_credit]
set_input_delay {*}$core_arrival -min 0 [get_ports dsp_credit]

# Commit and redirect from the reorder buffer
set reorder_inputs [get_ports {cmt_* rdr_*}]
set_input_delay {*}$core_arrival -max 495 $reorder_inputs
set_input_delay {*}$core_arrival -min 0 $reorder_inputs

# Register port, 40% of its period
set register_budget [expr {0.40 * $register_period}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$register_arrival -max $register_budget $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max $register_budget $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# Scan ports, 40% of the period of the clock that each chain runs on
# They carry no traffic in functional mode, but the neighbouring blocks may still drive them.
# The reg_clk registers form the last chain, so its ends are timed to reg_clk.
set register_chain 15
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == $register_chain} continue
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.40 * $core_period}]
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set register_scan_budget [expr {0.40 * $register_period}]
set_input_delay {*}$register_arrival -max $register_scan_budget [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register_arrival -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register_arrival -max $register_scan_budget [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register_arrival -min 0 [get_ports "scan_out\[$register_chain\]"]
