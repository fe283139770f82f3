# Sign-off configuration of sheave_ren

include = ["signoff/sheave_ren.limits.toml", "signoff/sheave_ren.power.toml"]
design = "design.json"

# The timing audit of func at SS is one single-threaded session that took 57 minutes in run release-1.0 and
# about 2 h 10 min on a slower machine, against the default time-out of an hour. Four times every time-out
# gives it four hours.
patience = 4

[files]
synth = "build/sheave_ren/synth.v"
def = "build/sheave_ren/final.def"
gds = "build/sheave_ren/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sheave_ren_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sheave_ren_shift.sdc"]

# SRAMs, timed by a copy of the kit's Liberty without its placeholder power
[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]
lib = "build/sheave_ren/macros/fakeram_32x46.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
lib = "build/sheave_ren/macros/fakeram7_64x28.lib"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.*", "u_port_reset.*", "u_register_reset.*", "u_regport.u_bridge.u_core_reset_sync.*"]
modes = ["func"]
reason = "both resets are asynchronous inputs; u_core_reset samples rst_n on clk, and the other three clear at once and release through two flops"

# Register-port handshake, synchronised both ways
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_bridge.request", "u_regport.u_bridge.acknowledge"]
reason = "the request enters the core domain through u_request_sync and the acknowledge returns through u_acknowledge_sync"

# Register-port data, held while the handshake crosses
[[crossing]]
scheme = "qualified"
from = ["u_regport.u_bridge.held_write", "u_regport.u_bridge.held_address", "u_regport.u_bridge.held_wdata"]
reason = "the command is held from the request until the acknowledge, and the core takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_bridge.held_rdata", "u_regport.u_bridge.held_error"]
reason = "the response is held while the acknowledge is up, and the register side loads it only while its request and the synchronised acknowledge are high and reg_ack is low"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Each bump reads a fresh grid: signoff/sheave_ren.power.toml is a copy of what the grid stage writes
[[rebuilt]]
committed = "signoff/sheave_ren.power.toml"
built = "build/sheave_ren/power_sources.toml"

# Power at full load, over the workload's steady window
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
