# Sheave-REN constraints, scan shift mode

# The tester drives both clocks from their ports at 100 MHz.
set core_period 10000.0
set register_period 10000.0

# The tester holds scan_en and scan_mode high while it shifts, which also bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester also holds both resets inactive while it shifts. With the synchronisers bypassed,
# a reset would otherwise reach the gated dec_ready and dsp_valid outputs within the shift cycle.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

source [file join [file dirname [info script]] sheave_ren_common.sdc]

# Scan ports, 40% of the shift period
# The reg_clk registers form the last chain, so its ends are timed to reg_clk.
set shift_budget [expr {0.40 * $core_period}]
set register_chain 15
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == $register_chain} continue
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max $shift_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $shift_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$register_arrival -max $shift_budget [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register_arrival -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register_arrival -max $shift_budget [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register_arrival -min 0 [get_ports "scan_out\[$register_chain\]"]

# Functional ports hold still during shift, and get the same budget on their own clock.
set core_inputs [get_ports {dec_valid dec_lane_valid[*] dec_uop[*] dsp_credit cmt_* rdr_*}]
set core_outputs [get_ports {dec_ready dsp_valid dsp_group[*] dsp_slot_valid[*] dsp_slot_kind[*] dsp_uop[*] dsp_dst_map[*] dsp_src_map[*]}]
set_input_delay {*}$core_arrival -max $shift_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $shift_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$register_arrival -max $shift_budget $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max $shift_budget $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs
