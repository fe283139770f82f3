# Sheave-REN constraints shared by both modes

# Times are in ps and capacitances in fF, the units of the standard-cell libraries.

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register-port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Margins on every clock
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram7_64x28}]

# Transition limits
set_max_transition 200 [current_design]
set_max_transition -clock_path 100 [all_clocks]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock-domain crossings between clk and reg_clk
# The two clocks are asynchronous. Every path between them is a ren_sync first stage or held data
# that the far side samples only after a synchronised handshake, so it is bounded, not timed to an edge.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Reset inputs
# Both resets may fall at any time. rst_n enters the core through a two-flop synchroniser, and
# between edges it reaches only the dec_ready and dsp_valid gates and one register-port flop,
# reg_ack. reg_rst_n reaches between edges only register-port flops that it clears. No path
# from either port needs a budget against a clock edge, so each is bounded like a crossing and
# has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]
