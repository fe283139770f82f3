# Broken functional constraints for the flow checks

source [file join [file dirname [info script]] ../../../constraints/sheave_ren_func.sdc]

# A delay on a port that the design lacks
set_input_delay 100 -clock clk [get_ports no_such_port]

# An output left without a requirement
unset_output_delay -clock clk [get_ports dec_ready]

# Margins that no layout meets
set_clock_uncertainty -setup 1000 [get_clocks clk]
set_clock_uncertainty -hold 500 [get_clocks clk]
