# One clock on a tiny inverter that drives 48 flops

create_clock -name clk -period 1000 [get_ports clk]
set_max_transition -clock_path 100 [all_clocks]
