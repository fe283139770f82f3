# Sheave-REN, the specification's limits for the block sheave_ren

kind = "block"
kit = "asap7"

# planned size: about 78,000 cells as placed, and twice that as the ceiling
cells = 156000

[limits]
# 3% per rail at 1.25 times full-load power, which is 2.4% at the full-load workload
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# macro power when enabled every cycle
macro_mw.fakeram_32x46 = 1.5
macro_mw.fakeram7_64x28 = 1.0

[timing]
# bound on every clock-domain crossing and asynchronous input
max_delay_ns = 0.9

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, both clocks from their ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# decode link (the ready output takes the 450 ps output budget of the core clock)
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# commit and redirect from the reorder buffer
[[timing.port]]
name = "cmt_*"
modes = ["func"]
input_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rdr_*"
modes = ["func"]
input_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# dispatch link (the credit return takes the same 450 ps)
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register port, 40% of its period (the reset is asynchronous and has no budget)
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*", "reg_err"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan ports in shift, 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# functional ports in scan shift, where the neighbouring blocks shift too: 40% of the shift period
[[timing.port]]
name = ["dec_*", "cmt_*", "rdr_*", "dsp_*", "reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*", "reg_err"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan ports in functional mode: 40% of the period of the clock that each is timed to
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port and mode (clocks and resets): driver and load only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one group a cycle, sustained, from the full-load workload
[[goal]]
figure = "bench_groups_per_cycle"
min = 1.0

# a group that needs no sync leaves at most six cycles after it arrives, in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 6

# the outline at RTL freeze: 56% utilization of the final layout, 142.074 um by 211.950 um
[[goal]]
figure = "die_area_um2"
max = 30113.0
